.. ===========================================================================
.. r13_views_derate.rst : timing models under the sign-off derates
.. ===========================================================================

=================================================
Run r13: timing models under the sign-off derates
=================================================

The NIC times its two instances of the block against the timing models of
the views. Up to run r11 only the setup and hold arcs of these models
carried the block's on-chip variation derates, and the integration notes
asked the NIC to apply its own 5% to the clock-to-output arcs. The models
now carry the derates of sign-off in every arc, and the timing-model check
compares them with derated flat timing.

``make views check-timing-model check-timing-model-bad`` ran with 4 router
threads from commit ``59a5cff`` on a copy of a finished build, in 3
minutes. That build holds the r07 layout of run r11 (synthesis inputs of
commit ``0364a43``, the pin plan before r10, no spare cells), not the
released layout of r12. Its stamps differ from the present design files,
so ``make`` would have rebuilt every stage. The final stamp was therefore
held old (``make -o build/ccc/stamps/6_final``), which reran the eight view
sessions and left the layout as built.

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
``desc_valid`` setup, rise            103.80     135.54           429.77
``desc_valid`` hold, rise             117.21     139.90           348.36
``res_valid`` clock to output, late   579.57     579.57           579.57
``res_valid`` clock to output, early  541.02     541.02           541.08
====================================  =========  ===============  ===========

Over the whole model, the sign-off derates changed all 1,511 check tables
(setup, hold, pulse width and period) by +6.2 to +39.5 ps and none of the
2,112 delay tables. Under the large derates the delay tables moved by
-10.97 to +0.06 ps, so the writer does not derate them. The check arcs
thus carried the derates already, and the delay arcs never did.

Fix
===

The views scale the delay tables of each written model (clock to output,
input to output and the clock tree arcs) by the global factors that they
read from the constraints, 1.05 in the late groups and 0.95 in the early
groups, which are those with an ``sdf_cond``. Transitions and checks stay
as written. A single factor is right only while no SRAM launches a path
to an output, so the view session stops if one does. Each func and shift
model has 2,112 and 2,140 delay tables scaled. The arcs before and after
are listed below, in ps, at the first point of their tables.

=======================================  ======  ======  ======
Arc                                      Corner  Before  After
=======================================  ======  ======  ======
``res_valid`` clock to output, late      SS      579.57  608.55
``res_valid`` clock to output, early     SS      541.02  513.97
``m_axi_awvalid`` clock to output, late  SS      545.06  572.31
``res_valid`` clock to output, late      FF      334.54  351.27
``res_valid`` clock to output, early     FF      310.55  295.02
``desc_valid`` setup, rise               SS      135.54  135.54
=======================================  ======  ======  ======

The model side of the check now sets a derate of 1.0 on the instance for
cell delays and checks, as the integration notes ask of the NIC, and keeps
the global derates. Flat timing reads the routed database with the SDC of
the views and its derates, as before.

Figures
=======

The least and the most difference of each port group are listed below, as
the model's slack less the flat slack in ps, setup at SS and hold at FF.

===========  =================  =================  =================  =================
Group        func SS setup      func FF hold       shift SS setup     shift FF hold
===========  =================  =================  =================  =================
descriptor   -0.02 / +10.88     -0.17 / 0.00       -0.37 / +10.88     -0.31 / 0.00
result       -0.52 / +10.88     -0.27 / 0.00       -0.52 / +10.88     -0.33 / 0.00
AXI AW       -0.32 / +0.08      -0.20 / 0.00       -0.32 / +0.08      -0.28 / 0.00
AXI W        -0.40 / 0.00       -0.24 / 0.00       -0.41 / 0.00       -0.27 / 0.00
AXI B        0.00 / +0.02       -0.20 / 0.00       -0.06 / 0.00       -0.23 / 0.00
AXI AR       -0.13 / +0.11      -0.20 / 0.00       -0.10 / +0.11      -0.28 / 0.00
AXI R        0.00 / +0.14       -0.12 / 0.00       -0.01 / +0.13      -0.26 / 0.00
APB          -0.22 / +0.01      -0.05 / 0.00       -0.38 / +0.01      -0.18 / 0.00
test         -0.35 / 0.00       -0.16 / 0.00       -0.35 / 0.00       -0.16 / 0.00
scan         not judged         not judged         -0.52 / +0.23      -9.61 / 0.00
resets       not judged         not judged         0.00 / 0.00        0.00 / 0.00
===========  =================  =================  =================  =================

The figures differ from those of r11 by 0.01 ps at most. The derated
delay arcs with the instance at 1.0 time the outputs as the underated arcs
did under the global 5%, since every cell and wire on those paths takes
the same factor. The largest differences are those of r11 and have its
causes: +10.88 ps on ``desc_valid`` and ``res_ready`` at SS and -9.61 ps
on ``scan_out[5]`` at FF.

The check read the r11 models, whose delay arcs carry no derate, once in
the same way. It failed them with 37 faults, up to +36.41 ps at SS
(``res_data[18]`` in shift) and +18.92 ps at FF.

Verdicts
========

The check passed the views and failed its bad input, as below.

.. code-block:: text

   PASS timing_model every port within 17.5 ps more setup slack, 4.0 ps more hold slack and 35.0 ps less slack than flat timing
   FAIL timing_model 38 faults: descriptor at func SS: desc_data[80] has -71.76 ps; ...
   check-timing-model-bad: failed as expected

The bad input now has two parts, and the target requires faults of each.
The func models of the layout before routing, with the derates of the
views, gave 11 faults at SS and 7 at FF, up to -71.76 ps
(``desc_data[80]``), as in r11. The shift models of the routed layout,
without derates on their delay arcs, gave 10 faults at SS and 10 at FF.

Not checked
===========

The views of the released r12 layout were not made, since the build at
hand held the r07 layout, and their check remains to be run. The TT models
were derated but not compared. A model derated twice would be timed up to
about 36 ps pessimistic at SS, within the 35 ps bound of the check for
most ports, so the check does not reliably catch it. The NIC's own setting
of the instance derates was not timed at the NIC's level.
