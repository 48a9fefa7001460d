.. ===========================================================================
.. runs.rst : table of layout runs of ccc
.. ===========================================================================

============
Layout runs
============

Each run below was made with ``make`` from the commit named, at SS for
setup and FF for hold, as the flow reports them (estimated parasitics up to
global routing, extracted ones after detailed routing). Placement figures
are before the repair that follows the clock tree. Overflow is counted
against the router's physical tracks; the router also reports gcell edges
over its adjusted capacity, given in brackets. Sign-off figures are in the
records named in the last column.

The runs are listed below.

=====  =========  ==========  =========  =========  =========  ==========  =====  =========  ======  =================
Run    Commit     Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC    Area um2   Cells   Record
=====  =========  ==========  =========  =========  =========  ==========  =====  =========  ======  =================
r01    9aecbaf    placement   -442.6     -68,571    -7.8       .           .      6,150      34,884  r01_trial_netlist
r02    9aecbaf    synthesis   .          .          .          .           .      .          42,601  r02_depth
r03    733ee9e    placement   +9.4       0          -12.9      .           .      8,854      47,755  r01_trial_netlist
r03    733ee9e    routed      +112.3     0          +4.3       0 (24)      0      10,321     66,694  r04_signoff
r04    917b009    placement   -193.2     -4,594     -11.0      .           .      8,856      47,901  r05_descriptor
r04    917b009    routed      +45.3      0          +3.6       0 (7)       0      10,359     66,916  r05_descriptor
r05    0fcd27b    placement   -19.4      -155       -12.9      .           .      8,876      47,973  r05_descriptor
r05    0fcd27b    routed      +42.9      0          +4.9       0 (9)       0      10,316     66,349  r05_descriptor
r06    d4505ea    placement   -119.6     -2,013     -13.8      .           .      8,877      47,702  r06_signoff
r06    d4505ea    routed      +106.4     0          +2.8       0 (31)      0      10,325     66,407  r06_signoff
r07    0364a43    routed      +106.2     0          +3.5       0 (31)      0      10,325     66,407  r07_grid
r08    c8484e6    placement   +8.6       0          -10.5      .           .      8,744      47,095  r08_registers
r08    c8484e6    routed      +88.5      0          +6.1       0 (31)      0      10,153     64,922  r08_registers
r09    ec93387    routed      +131.0     0          +9.6       0 (24)      0      9,542      54,198  r09_scan_order
r10    ec2253e    placement   -68.9      -142       -15.5      .           .      8,935      48,307  r10_pins
r10    ec2253e    routed      +132.4     0          +3.7       0 (32)      0      10,440     67,446  r10_pins
r12    bd848e8    placement   -92.6      -133       -18.1      .           .      8,818      47,774  r12_release
r12    bd848e8    routed      +132.2     0          +8.0       0 (20)      0      9,499      54,607  r12_release
r14    10ef6e5    ECO         +132.0     0          +8.0       .           0      9,499      54,607  r14_eco
r16a   538bdde    placement   -251.1     -15,489    +7.4       .           .      .          48,283  r16_release12_layout
r16a   538bdde    routed      +61.2      0          +6.0       0           0      9,581      55,318  r16_release12_layout
r16b   538bdde    routed      +95.4      0          +6.5       0           0      9,449      53,192  r16_release12_layout
r16d   e93bd25    placement   -251.1     -15,489    +7.4       .           .      .          48,283  r16_release12_layout
r16d   e93bd25    routed      +141.0     0          +6.5       0 (17)      0      9,478      53,065  r16_release12_layout
r17    f2ab4c2    routed      +141.0     0          +6.5       0 (17)      0      9,478      53,065  r17_release
r18t   acb53e7    routed      +132.2     0          +8.0       .           .      9,499      54,607  r18_skew_wire_trace
r19a   19e686b    placement   -92.4      -861       -13.0      .           .      .          48,838  r19_speed_grade_layout
r19a   19e686b    routed      +53.5      0          +5.7       0 (21)      0      9,432      52,854  r19_speed_grade_layout
r19b   .          routed      -4.9       -7         +2.7       0 (30)      0      9,463      52,323  r19_speed_grade_layout
r19c   .          routed      +19.2      0          +7.2       0 (32)      0      9,442      52,454  r19_speed_grade_layout
r19d   a707b05    routed      +18.5      0          +3.3       0 (26)      0      9,518      52,817  r19_speed_grade_layout
r19e   .          routed      +44.9      0          +5.3       0 (26)      0      9,401      52,058  r19_speed_grade_layout
r19g   50d8ac7    placement   -131.1     -4,074     -10.3      .           .      .          48,884  r19_speed_grade_layout
r19g   50d8ac7    routed      +39.2      0          +2.8       0 (7)       0      9,500      52,983  r19_speed_grade_layout
r19h   .          routed      +33.7      0          +5.8       0 (16)      0      9,513      53,056  r19_speed_grade_layout
r20a   50d8ac7    routed      +39.2      0          +2.8       0 (7)       0      9,500      52,983  r20_release
r20    c3d46d9    routed      +31.2      0          +0.3       0 (5)       0      9,502      53,063  r20_release
r21    b2acbf1    routed      +31.2      0          +0.3       0 (5)       0      9,502      53,063  r20_release
r23    f2ab4c2    routed      +141.0     0          +6.5       .           .      9,478      53,065  r23_skew_wire_trace
r26a   3ee9a9c    placement   -131.1     -4,074     -10.3      .           .      .          48,884  r26_place_timing
r26a   3ee9a9c    routed      +31.2      0          +0.3       0 (5)       0      9,502      53,063  r26_place_timing
r26b   .          placement   -78.9      -89        -11.3      .           .      .          50,918  r26_place_timing
r26c   .          placement   -53.9      -58        -12.6      .           .      .          50,822  r26_place_timing
r26d   3ee9a9c    placement   +25.6      0          -14.9      .           .      .          50,770  r26_place_timing
r26d   3ee9a9c    routed      +51.5      0          +4.2       0 (10)      0      9,533      53,580  r26_place_timing
r28a   ce6345d    routed      +13.3      0          +5.3       0 (39)      0      9,616      54,617  r28_square_floorplan
r28b   ce6345d    routed      +4.3       0          +5.3       0 (9)       0      9,445      52,458  r28_square_floorplan
r28c   ce6345d    routed      +23.4      0          +5.4       0 (0)       0      9,471      52,715  r28_square_floorplan
r29a   4b4aeef    placement   -140.3     -9,390     -12.9      .           .      .          48,980  r29_square_closure
r29a   4b4aeef    routed      +45.7      0          +1.8       0 (1)       0      9,465      52,722  r29_square_closure
r29b   30b903d    placement   +59.1      0          -9.9       .           .      .          50,874  r29_square_closure
r29b   30b903d    routed      +76.1      0          +5.2       0 (0)       0      9,503      53,614  r29_square_closure
r29c   .          routed      +78.0      0          +4.3       0 (0)       0      9,517      53,688  r29_square_closure
r30    02f9f0a    routed      +76.1      0          +5.2       0 (0)       0      9,503      53,614  r30_release
r30    02f9f0a    routed      +31.2      0          +0.3       0 (5)       0      9,502      53,063  r30_release
r33    2db65b9    ECO         +30.9      0          +6.2       0 (0)       0      9,578      53,639  r33_eco
r33    2db65b9    ECO         +75.2      0          +5.3       0 (2)       0      9,580      54,186  r33_eco
r34a   0b39dda    routed      +0.7       0          +5.4       0 (18)      0      9,585      53,932  r34_m14_floorplan
r34b   0b39dda    routed      +61.1      0          +5.4       0 (1)       0      9,519      52,916  r34_m14_floorplan
r34c   0b39dda    routed      +14.8      0          +5.4       0 (8)       0      9,597      54,412  r34_m14_floorplan
r34d   0b39dda    routed      +49.0      0          +5.3       0 (2)       0      9,566      53,760  r34_m14_floorplan
r35    5dca462    routed      +82.3      0          +2.6       .           0      9,519      52,916  r35_release16
r35    5dca462    ECO         +30.5      0          +4.1       .           0      9,579      53,651  r35_release16
r35    5dca462    ECO         +75.0      0          +4.3       .           0      9,579      54,179  r35_release16
r36    5767c5c    ECO         +31.0      0          +6.2       .           0      9,579      53,651  r36_clock_pins
r36    5767c5c    ECO         +75.7      0          +5.3       .           0      9,580      54,179  r36_clock_pins
r37    b5cc16b    routed      +55.9      0          +6.0       0 (1)       0      9,455      52,657  r37_release16
r37    b5cc16b    routed      +31.2      0          +0.3       0 (5)       0      9,502      53,063  r37_release16
r37    b5cc16b    routed      +76.1      0          +5.2       0 (0)       0      9,503      53,614  r37_release16
r38    29a641b    routed      +27.3      0          +5.5       0 (3)       0      9,734      54,433  r38_release17
r38    29a641b    routed      +42.2      0          +4.8       0 (0)       0      9,708      55,323  r38_release17
r38    29a641b    routed      +66.6      0          +4.7       0 (1)       0      9,688      54,831  r38_release17
r39    f554812    routed      +31.2      0          +5.5       0 (2)       0      9,720      54,347  r38_release17
r39    f554812    routed      +79.5      0          +6.2       0 (0)       0      9,704      55,155  r38_release17
=====  =========  ==========  =========  =========  =========  ==========  =====  =========  ======  =================

Run r06 is the build that ``make signoff`` made from a clean checkout of
commit ``d4505ea``, whose RTL is the frozen RTL of ``0187224``. Run r07 is
the same tree with the widened M8 and M9 grid. The hand-off views of the
r07 layout and the check of their timing models are recorded in
r11_views. Run r08 is the first build of the RTL without the registers
that were constant from reset or computed twice, made with ``make
finish``. Run r09 orders the scan
chains by clock leaf after the tree, which removes most of the shift-mode
hold cells. Run r10 has the designed pin plan and 559 spare cells, which
its cell counts include. Run r12 is the release sign-off of all these
changes together, from a clean checkout. The timing models of its views
under the sign-off derates are recorded in r13_views_derate. Record
r15_power splits the power of r12 by cell group and gives the power and
drop of the release 1.1 layout while every BIST group runs (run r15);
record r15_hold_trace traces release 1.0's hold cells to their causes.
Runs r16a to r16d lay out release 1.2 one flow change at a time (r16c,
made at six threads, gave the databases of r16d), and run r17 is its
release sign-off from a clean checkout. Run r18t rebuilds release 1.0's
layout from commit ``acb53e7`` with ``make finish`` at four router
threads. Its slacks, cells and wire length equal r12's, and record
r18_skew_wire_trace compares its clock skew and wire with r17's. Its
overflow and DRC were not read. Runs r19a to r19h lay out release 1.3 at
1.0 ns, one change a run; a dot in the commit column marks a working tree
between commits, whose change the record names (r19f stopped in the tree
stage and has no row). Run r20a is the first release 1.3 sign-off, which
failed, and r20 the release sign-off; r20a's layout equals r19g's. Run r21 rebuilds and signs off release
1.3 from a clean clone of ``b2acbf1`` on a replaced machine, with every
sign-off figure equal to r20's (record r20_release, section 8). Run r22
is a simulation of the testbench's ``mbist`` run at both clock periods
(record r20_release, section 9). Run r23 rebuilds release 1.2's layout
from ``f2ab4c2`` at eight router threads, with r17's figures, and record
r23_skew_wire_trace compares its clock skew and wire with r20's. Run r24
reads the unjudged DRC markers of r21's sign-off (record r24_drc_markers).
Run r25 traces the MBIST count of sign-off's bench check against the
simulator's (record r25_mbist_cycles). Run r26 places with the placer's
timing aim (record r26_place_timing). Run r26a is the flow as released, at
four threads, and r26d sets ``place_timing_aim`` to 1 in the same commit.
Runs r26b, which stopped in the tree stage, and r26c are working trees.
Runs r28 and r29 build the square level ``ccc_sq``: r28a to r28c are the
macro plans rows3_north, rows3_south and rows2_north at four threads
through the routing stage (record r28_square_floorplan), and r29a to r29c
its closure runs through GDS (record r29_square_closure; r29c is a working
tree of ``02f9f0a``). Run r30 signs off release 1.4 from one clean clone,
the square level in its first row and ``ccc`` in its second (record
r30_release). Run r31 times the hold classes of both levels' release
layouts on sign-off's own parasitics and has no row, as it builds no
layout (record r31_hold_classes). Run r32 traces the clock pin slews of
r30's two layouts at TT (record r32_sq_clock_slew). Run r33 lays out
the release 1.5 ECO of ``ccc`` in its first row and of ``ccc_sq`` in its
second. Runs r34a to r34d are
the macro plans north_block, north_block_ctx_west, south_row and
north_block_read_down of the derivative ``ccc_m14`` (``make plan-study``,
three router threads, through GDS; record r34_m14_floorplan); r34b is the
level's plan. Run r35 builds ``ccc_m14`` (first row, not signed
off: sign-off fails its ``sdc`` check) and both ECOs (second and third
rows, each SIGNOFF PASS with ``--record``) from one clean clone of
``5dca462`` (record r35_release16); its overflow was not read. Run r36 lays out both ECOs again with the new gates in the
clock tree (record r36_clock_pins); its overflow was not read. Run r37
signs off every level from one clean clone of ``b5cc16b`` (record
r37_release16): ``ccc_m14`` with the mended derate (first row, SIGNOFF
PASS with ``--record`` and then ``--release``), and the released ``ccc``
and ``ccc_sq`` (second and third rows, each SIGNOFF PASS with
``--release``, their DEFs those of releases 1.3 and 1.4); both ECOs
were rebuilt in the same clone and run with ``--release`` (record
r37_release16, section 1). Run r38 lays out ``ccc``, ``ccc_sq`` and
``ccc_m14`` (first, second and third rows) from the mended RTL of
release 1.7 in clean clones of ``29a641b``, each signed off with
``--record``; ``ccc`` and ``ccc_sq`` failed the clock pin check there.
Run r39 lays them out again with the macro gates' own clock buffers at the
tree (first and second rows, clean clones of ``f554812``), each signed
off with ``--record`` and then ``--release``, and signs ``ccc_m14`` off
with ``--release`` (record r38_release17). Area is
the standard-cell area without the 10,534 um2 of macros.
The cell count of r02 is a synthesis count outside the flow. Hold before
routing is the value ahead of hold repair.

Pictures
========

The pictures named ``ccc_*`` and ``ccc_sq_*`` were drawn by ``make
pictures`` from the layouts of run r39, and those named ``ccc_m14_*``
from that of run r38, except
``ccc_sq_floorplan_study.png``, which shows the placements of runs r28a
to r28c, ``ccc_m14_floorplan_study.png`` (run r34) and the ECO pictures
named below. They are listed below.

===========================  ==============================================
Picture                      Content
===========================  ==============================================
``ccc_layout.png``           routed layout without supplies and fill, the
                             four macro groups tinted and named
``ccc_placement_units.png``  cells by RTL unit, unnamed logic and buffers
                             by the unit of the cells they drive
``ccc_clock_tree.png``       clock nets, tree buffers and clock gates
``ccc_congestion.png``       congestion of a global route made for the
                             picture with the routing stage's settings,
                             on the layout after the clock tree
``ccc_drop_vdd.png``         static drop of VDD at the cells, flow estimate
``ccc_drop_vss.png``         static drop of VSS at the cells, flow estimate
``ccc_sq_*.png``             the same six pictures of the square level,
                             and ``ccc_sq_floorplan_study.png``, the
                             three trial macro plans placed (run r28)
``ccc_m14_*.png``            the same six pictures of the derivative, and
                             ``ccc_m14_floorplan_study.png``, its four
                             trial macro plans placed (run r34)
``ccc_eco_region.png``       the region of the release 1.1 change in run
                             r14: used spares, joined cells and rerouted
                             nets, other wires hidden (drawn by ``make
                             eco-picture`` of commit ``559f2a6``)
``ccc_eco_r33.png``,         the region of the release 1.5 ECO of each
``ccc_sq_eco_r33.png``       level in run r33: new cells, register file,
                             result buffer and rerouted nets, framed on
                             the new register file logic (``make
                             eco-picture LEVEL=...``)
``ccc_eco_r36.png``,         the same region of each level's ECO in run
``ccc_sq_eco_r36.png``       r36, with the new cells in red and the
                             rerouted nets in magenta (``make eco-picture
                             LEVEL=...``)
===========================  ==============================================

The drop map is the flow's own estimate, not the sign-off figure. It uses
the typical libraries at 0.7 V, the extracted parasitics, a toggle rate of
20% of clock cycles on every signal, the macro power of the specification
and sign-off's bump feed points, with M8 and M9 at 8.4 and 8.9 mohm a
square. It reads VDD 1.52% and VSS 1.68% on ``ccc`` and 1.44% and 1.47%
on ``ccc_sq`` (run r39), and 1.88% and 1.18% on ``ccc_m14`` (run r38);
the sign-off figures are in record r38_release17.
