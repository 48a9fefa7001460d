.. ===========================================================================
.. r14_eco.rst : release 1.1, the wrap status as a metal-only ECO
.. ===========================================================================

=====================================================
Run r14: release 1.1, the wrap status in metal only
=====================================================

Release 1.1 returns status 7 for a tagged segment whose ``TO + LEN``
carries out of the 48-bit tagged offset (interface specification, section
4.2). The RTL and testbench of release 1.0 stay as they are; the change is
``eco/rtl.patch`` and ``eco/tb.patch`` on a copy, and the layout change is
``eco/wrap_status.tcl`` on the signed-off 1.0 database, built by ``make
eco-layout`` and judged by ``signoff/ccc_eco.toml`` (specification,
sections 13.7 and 13.8).

From a clean checkout of commit ``10ef6e5``, ``make finish views
check-floorplan checks eco-layout eco-views eco-checks`` rebuilt the 1.0
block, its views and checks, then the ECO, its views and checks, in
15 minutes with 8 router threads. The 1.0 DEF and the ECO DEF were
byte for byte those of an earlier clean build of commit ``5a488b5`` and of
the working build, so the flow and the ECO repeat exactly at 8 threads. The sign-off command then ran three
times on that build: the ECO configuration with ``--record``, the same with
``--release`` against that record, and the 1.0 configuration against its
own record of run r12.

Edits
=====

``eco/wrap_status.tcl`` finds every object by query and checks the cell
types and pins it expects before it edits. Its report
(``build/ccc_eco/eco/eco_edits.txt``) is excerpted below.

.. code-block:: text

   cluster spare_9_3, 9.71 um from the joined cells
   spare spare_9_3_inv_0 INVx2_ASAP7_75t_L at (215.082 65.475)
   spare spare_9_3_inv_1 INVx2_ASAP7_75t_L at (215.298 65.475)
   spare spare_9_3_oai OAI21x1_ASAP7_75t_L at (217.674 65.475)
   spare spare_9_3_flop DFFHQNx1_ASAP7_75t_L at (219.024 65.205)
   joined _59153_ OAI21x1_ASAP7_75t_L at (214.272 70.335)
   joined _59141_ OA211x2_ASAP7_75t_L at (215.298 70.605)
   joined u_stag.r_to_len\[48\]$_DFF_P_ SDFHx1_ASAP7_75t_L at (218.619 71.685)
   joined u_stag.c1_wr_bad$_DFF_P_ SDFHx1_ASAP7_75t_L at (211.221 70.335)
   rewired _59153_/A1 from _14495_ to eco_wrap_and_wr_ok

The distance is Manhattan, from the centre of the four joined cells to the
cluster's flop. The cells and nets of the change are listed below.

=====================  ====================  ==================================
Spare                  Inputs                Output
=====================  ====================  ==================================
``spare_9_3_inv_0``    ``_13858_`` (QN of    ``eco_wrap_d``, the carry
                       ``r_to_len[48]``)     ``r_to_len[48]``
``spare_9_3_flop``     ``eco_wrap_d``, clock ``eco_wrap_n``, ``~c1_wrap``
                       leaf
                       ``clknet_leaf_0``
                       of the C1 gate
``spare_9_3_oai``      ``eco_wrap_n``,       ``eco_wrap_or_wr_bad``,
                       ``_28676_``           ``wr_bad | (wrap & bounds_bad)``
                       (``~bounds_bad``),
                       ``_14495_``
                       (``~wr_bad``)
``spare_9_3_inv_1``    ``eco_wrap_or_wr_bad``  ``eco_wrap_and_wr_ok``, into the
                                             check gate ``_59153_/A1``
=====================  ====================  ==================================

Nets rerouted
=============

A net is rerouted when its pins change, and no other. Nine nets qualify,
which is the goal's bound and the count that the frozen check gave:

* four new nets, one for each spare output: ``eco_wrap_d``, ``eco_wrap_n``,
  ``eco_wrap_or_wr_bad`` and ``eco_wrap_and_wr_ok``;
* three nets that gain a spare input: ``_13858_`` (the carry flop's
  output), ``clknet_leaf_0__15784_`` (the C1 clock leaf) and ``_28676_``
  (the bounds gate's output);
* ``_14495_`` (``~wr_bad``), which leaves the check gate for the spare
  OAI21;
* ``spare_9_3_low``, the cluster's tie net, which lets go of seven inputs.

The touched nets were routed alone, on M2 to M4, with every other net held
as special wiring, in 13 s and with 0 violations. Their wire length went
from 32.9 um to 77.2 um, and the block's from 607,703.7 um to 607,748.0 um
(+44.3 um). M1 carries only the vias down to the pins.

Masks
=====

The frozen check compared the ECO's DEF with the 1.0 final DEF. Every
cell, fill included, is where it was (``base_layers`` 0 changes), the pins,
their order and the outline are unchanged, and V4 to M9 hold the 1.0
shapes. The change lies on M1 to M4 and V1 to V3 (V0 and the base layers
unchanged). ``make eco-abstract`` found the 1.1 abstract LEF byte for byte
the 1.0 one (978 pins, M1 to M8 obstructed).

The frozen check and the goals of the release run read as below.

.. code-block:: text

   PASS  frozen       14 of 14 items passed
        pass base_layers: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass layer/V4 ... layer/M9: 0 changes (10 items)
   PASS  goals        11 of 11 items passed
        cells_added 0 (at most 0), cells_removed 0 (at most 0),
        cells_moved 0 (at most 0), nets_rerouted 9 (at most 9)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

Timing
======

The sign-off figures of release 1.1 beside those of release 1.0 (run r12)
are listed below. Slack is the worst of every path group in the mode, with
5% OCV and the macros' 10%.

=================================  ==================  ==================
Figure                             1.0 (r12)           1.1 (r14)
=================================  ==================  ==================
Setup, func and mbist, SS          +144.9 ps           +144.9 ps
Setup, func and mbist, TT          +271.5 ps           +271.5 ps
Setup, func and mbist, FF          +318.9 ps           +319.8 ps
Setup, shift and capture, SS       +1,572.3 ps         +1,572.3 ps
Hold, every mode, FF               +7.2 ps             +7.2 ps
Hold, func and mbist, TT           +14.1 ps            +14.1 ps
Hold, shift and capture, TT        +15.4 ps            +13.9 ps
Hold, every mode, SS               +24.9 ps            +24.9 ps
Clock skew, port skew (func)       42.5 ps, 18.4 ps    42.5 ps, 18.4 ps
Placed cells                       54,607              54,607
Spare cells used                   0                   4
Nets rerouted                      .                   9
Wire length                        606,965.6 um        607,009.8 um
Vias                               663,808             663,851
Timed endpoints                    124,720             124,724
Power at the workload, TT          114.99 mW           114.99 mW
Static drop VDD, VSS               1.431%, 1.569%      1.431%, 1.569%
Synthesized cells                  44,514              44,348
=================================  ==================  ==================

The synthesized count of 1.1 is that of the patched RTL, which is the
reference of the equivalence proof; synthesis of the changed RTL came out
166 cells smaller, and the layout keeps the 1.0 netlist with the change.
The wire length that sign-off measures differs from the router's total
above by the patches and vias it counts; both grow by 44 um. Every figure
but one is within 1 ps of 1.0's. The exception is hold in shift and
capture at TT, whose worst path in 1.1 is the port path from
``desc_data[13]`` into ``u_desc_in.desc_reg[13]`` with +13.9 ps, against
+15.5 ps for the same path in 1.0. The path itself is unchanged; the input
delay that sign-off gives the port, which follows the clock tree's
latency, is 221.5 ps in 1.1 against 223.0 ps in 1.0, and why the ECO moves
it was not traced. Hold at FF, the hold corner of the specification,
stays +7.2 ps in every mode.

The worst setup path through the new logic at SS in func runs from a C1
bounds flag through the bounds gate, the spare OAI21 and inverter and the
check gate into the status and context logic of C2, with 364.2 ps of
slack. The worst hold path through it is the wrap flop's own input, from
the carry flop through the spare inverter, with 21.0 ps at FF. Both are
from the flow's timing of the ECO database (``eco/finish.tcl``, extracted
parasitics, the constraints' derates), excerpted below.

.. code-block:: text

   Startpoint: u_stag.c1_low_greater$_DFF_P_
   Endpoint: u_ctx_data.c2_ctx[71]$_DFF_P_       (func, SS, max)
     336.62  336.62 ^ u_stag.c1_low_greater$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      76.62  413.24 ^ u_stag.c1_low_greater$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      45.33  458.58 ^ _59141_/Y (OA211x2_ASAP7_75t_L)
      16.73  475.31 v spare_9_3_oai/Y (OAI21x1_ASAP7_75t_L)
      16.90  492.21 ^ spare_9_3_inv_1/Y (INVx2_ASAP7_75t_L)
      10.96  503.16 v _59153_/Y (OAI21x1_ASAP7_75t_L)
      52.09  555.26 v _59155_/Y (AO32x2_ASAP7_75t_SL)
     ...    (nine more stages of the C2 context update)
    1081.57          data arrival time
    1445.73          data required time
     364.16          slack (MET)

   Startpoint: u_stag.r_to_len[48]$_DFF_P_
   Endpoint: spare_9_3_flop                      (func, FF, min)
     178.44  178.44 ^ u_stag.r_to_len[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      38.74  217.19 ^ u_stag.r_to_len[48]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       6.19  223.37 v spare_9_3_inv_0/Y (INVx2_ASAP7_75t_L)
       0.18  223.55 v spare_9_3_flop/D (DFFHQNx1_ASAP7_75t_L)
     202.59          data required time
      20.97          slack (MET)

Picture
=======

``ccc_eco_region.png`` (``make eco-picture``) shows the region of the
change: the used spares in green, the rest of the cluster in yellow, the
four joined cells in magenta and the nine rerouted nets in red, with all
other wires hidden.

.. image:: ccc_eco_region.png

Verdicts
========

The record run ended as shown below, in SIGNOFF PASS, and wrote the
``ccc-eco`` rows of ``runs/signoff.csv`` beside the unchanged ``ccc``
rows. It took 35 minutes.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 539 s
   PASS  slack        90 of 90 items passed, 645 s
   PASS  equiv        6 of 6 items passed, 1798 s
   PASS  ir           2 of 2 items passed, 1859 s
   PASS  rtl          7 of 7 items passed, 2078 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ccc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run, from commit ``dcb7e5b``, which adds that record and
documents to ``10ef6e5``, ended as shown below in 36 minutes.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 638 s
   PASS  slack        90 of 90 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  rtl          7 of 7 items passed, 2118 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ccc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The equivalence checks compare the ECO's final netlist with the netlist
synthesized from the patched RTL (``equiv``: 14,768 next states, 558
outputs and 1,158 macro inputs proved, with ``scan_en`` and ``test_mode``
at 0) and with the patched Verilog (``rtl``; 65 of 45,952 compare points,
the ECC syndrome registers, rest on 64 random runs of 20,000 cycles, as in
1.0). ``make eco-equiv`` proves the final netlist equal to the patched RTL
with the project's own equivalence tool, and the project's checks passed
on the ECO build with their bad inputs (``make eco-checks``; the bad timing
model needs the tree-stage database and was run on the 1.0 build).

Last, ``signoff/ccc.toml`` ran on the 1.0 build of the same checkout, from
commit ``dcb7e5b``, against its own record of run r12. It ended as shown
below, in SIGNOFF PASS, in 32 minutes.

.. code-block:: text

   PASS  slack        90 of 90 items passed, 602 s
   PASS  ir           2 of 2 items passed, 1902 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

