.. ===========================================================================
.. r13_views_derate.rst : timing models under the sign-off derates
.. ===========================================================================

=================================================
Run r13: timing models under the sign-off derates
=================================================

The NIC times its two instances of the block against the timing models of
the views. Until this run only the setup and hold arcs of these models
carried the block's on-chip variation derates, and the integration notes
asked the NIC to apply its own 5% to the clock-to-output arcs. The models
now carry the derates of sign-off in every arc, and the timing-model check
compares them with derated flat timing.

``make views check-timing-model check-timing-model-bad`` ran with 4 router
threads from commit ``3bc0a55`` on a copy of a release 1.0 build, made
from the same design files as run r12, in 3 minutes. The stamps of that
build equal those of the present design files, so only the eight view
sessions had to run. The final stamp was
held old all the same (``make -o build/ccc/stamps/6_final``), so that no
layout stage could start.

Cause
=====

A router session wrote the SS func model three times from the routed
database: with the derates of the constraints (5% on cells and wires, 10%
on the SRAM macros), after ``unset_timing_derate``, and with derates of
1.5 late and 0.5 early on cells, wires and checks. The arcs at the first
point of their tables are listed below, in ps.

====================================  =========  ===============  ===========
Arc                                   No derate  Sign-off derate  1.5 and 0.5
====================================  =========  ===============  ===========
``desc_valid`` setup, rise            58.78      90.04            383.09
``desc_valid`` hold, rise             170.42     192.19           392.39
``res_valid`` clock to output, late   657.41     657.41           657.41
``res_valid`` clock to output, early  593.52     593.52           593.55
====================================  =========  ===============  ===========

Over the whole model, the sign-off derates changed all 1,511 check tables
(setup, hold, pulse width and period) by +7.2 to +38.1 ps and none of the
1,908 delay tables. Under the large derates the delay tables moved by
-10.83 to +0.04 ps, so the writer does not derate them. The check arcs
thus carried the derates already, and the delay arcs never did.

Fix
===

The views scale the delay tables of each written model (clock to output,
input to output and the clock tree arcs) by the global factors that they
read from the constraints, 1.05 in the late groups and 0.95 in the early
groups, which are those with an ``sdf_cond``. Transitions and checks stay
as written. A single factor is right only while no SRAM launches a path
to an output, so the view session stops if one does. Each func model has
1,908 delay tables scaled and each shift model 1,932. The arcs before and
after are listed below, in ps, at the first point of their tables.

=======================================  ======  ======  ======
Arc                                      Corner  Before  After
=======================================  ======  ======  ======
``res_valid`` clock to output, late      SS      657.41  690.28
``res_valid`` clock to output, early     SS      593.52  563.84
``m_axi_awvalid`` clock to output, late  SS      548.79  576.23
``res_valid`` clock to output, late      FF      371.21  389.77
``res_valid`` clock to output, early     FF      330.36  313.84
``desc_valid`` setup, rise               SS      90.04   90.04
=======================================  ======  ======  ======

The model side of the check now sets a derate of 1.0 on the instance for
cell delays and checks, as the integration notes ask of the NIC, and keeps
the global derates. Flat timing reads the routed database with the SDC of
the views and its derates, as before.

Figures
=======

The least and the most difference of each port group are listed below, as
the model's slack less the flat slack in ps, setup at SS and hold at FF.

==========  =============  =============  ==============  =============
Group       func SS setup  func FF hold   shift SS setup  shift FF hold
==========  =============  =============  ==============  =============
descriptor  -6.02 / 0.00   -0.14 / 0.00   -6.02 / +0.01   -0.04 / 0.00
result      -0.54 / 0.00   -0.25 / 0.00   -0.51 / 0.00    -0.24 / 0.00
AXI AW      -0.43 / 0.00   -0.23 / 0.00   -0.43 / 0.00    -0.23 / 0.00
AXI W       -0.54 / 0.00   -0.23 / 0.00   -0.54 / 0.00    -0.23 / 0.00
AXI B       -0.34 / 0.00   -0.15 / 0.00   -0.34 / 0.00    -0.11 / 0.00
AXI AR      -0.43 / 0.00   -0.28 / 0.00   -0.43 / 0.00    -0.25 / 0.00
AXI R       -0.40 / 0.00   -0.13 / +0.01  -0.40 / 0.00    -0.01 / 0.00
APB         -0.12 / 0.00   -0.15 / 0.00   -0.43 / +0.01   -0.16 / 0.00
test        -0.09 / 0.00   -0.19 / 0.00   -0.09 / 0.00    -0.19 / 0.00
scan        not judged     not judged     -0.52 / 0.00    -0.24 / 0.00
resets      not judged     not judged     -3.93 / 0.00    0.00 / 0.00
==========  =============  =============  ==============  =============

These figures differ by 0.01 ps at most from those of the build's views as
made before this change, whose delay arcs were underated and were timed
under the global 5%. The derated arcs with the instance at 1.0 time the
outputs in the same way, since every cell and wire on those paths takes
the same factor. The largest difference is -6.02 ps on ``desc_data[72]``
at SS, in func and shift, and the next -3.93 ps on ``rst_n`` in shift at
SS. In both the model shows less slack than the block, and their causes
were not looked into.

The check read those earlier models, whose delay arcs carry no derate,
once in the same way. It failed them with 37 faults, up to +36.52 ps at SS
and +19.14 ps at FF, both on ``res_data[194]``.

Verdicts
========

The check passed the views and failed its bad input, as below.

.. code-block:: text

   PASS timing_model every port within 17.5 ps more setup slack, 4.0 ps more hold slack and 35.0 ps less slack than flat timing
   FAIL timing_model 39 faults: descriptor at func SS: desc_data[87] has -224.35 ps; ...
   check-timing-model-bad: failed as expected

The bad input now has two parts, and the target requires faults of each.
The func models of the layout before routing, with the derates of the
views, gave 11 faults at SS and 8 at FF, up to -224.35 ps
(``desc_data[87]``). The shift models of the routed layout, without
derates on their delay arcs, gave 10 faults at SS and 10 at FF, up to
+36.51 ps and +19.14 ps.

Not checked
===========

The TT models were derated but not compared here (``make
check-timing-model`` compares them from run r17 on). A model derated twice
would be timed up to about 36 ps pessimistic at SS, within the 35 ps bound
of the check for most ports, so the check does not reliably catch it. The
NIC's own setting of the instance derates was not timed at the NIC's
level.
