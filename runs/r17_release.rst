.. ===========================================================================
.. r17_release.rst : release 1.2 sign-off from a clean checkout
.. ===========================================================================

=====================================================
Run r17: release 1.2 signed off from a clean checkout
=====================================================

1 What was run
==============

Release 1.2 is the function of release 1.1 with clock gates in front of
each macro and on each in-flight entry's same-connection flags, and the
hold repair changed at its causes (runs r15 and r16). Run r17 signed it
off from a clean clone of commit ``f2ab4c2`` into an empty build folder,
in two sign-off runs of their own on the same build:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record     # then runs/signoff.csv committed (50033c1)
   signoff run signoff/ccc.toml --release  # after pulling that commit

``make signoff`` built synthesis, layout, views and the floorplan check
(8 router threads), ran the project's checks into ``reports/checks.log``
and then the sign-off command. The target ends in an error because one
project check fails (section 7); the sign-off command itself passed. The
final DEF of this build is byte for byte that of the working build made at
4 router threads and of run r16d, so the flow repeats exactly at either
thread count. The record and release runs took 24 and 26 minutes of
sign-off. The BIST power (section 5), the gates-open variant (run r16g),
the pictures and ``make cell-count`` were run on the working build, whose
DEF equals r17's.

A first record run from commit ``1ff0209`` ended in SIGNOFF FAIL on one
item of the crossings check, as below. The sign-off configuration listed
a crossing from the APB bridge registers to ``scan_out``, for chains that
end on such a register, as some did in release 1.0. No chain of this
layout ends there, and the command fails an entry that matches nothing.
Commit ``f2ab4c2`` drops the entry, a crossings-only run passed on the
same layout, and the record was run again from a new clean clone.

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 391 s
           fail other/u_apb_bridge.*: u_apb_bridge.*, scan_out*: matches no crossing that an
           earlier entry has not taken; see crossings/crossings.tsv
   SIGNOFF FAIL ccc (not signed off): 27 passed; failed: crossings; ...

2 Sign-off
==========

The record run ended in ``SIGNOFF PASS ccc: 28 passed``. The release run
against that record ended as below (excerpt; every check's line kept).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 356 s
   PASS  electrical   25 of 25 items passed, 361 s
   PASS  macros       11 of 11 items passed, 371 s
   PASS  corners      17 of 17 items passed, 388 s
   PASS  bench        16 of 16 items passed, 389 s
   PASS  slack        90 of 90 items passed, 400 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  crossings    11 of 11 items passed, 471 s
   PASS  coverage     3 of 3 items passed, 476 s
   PASS  lvs          7 of 7 items passed, 574 s
   PASS  routing      6 of 6 items passed, 1093 s
   PASS  rtl          7 of 7 items passed, 1242 s
   PASS  exceptions   3 of 3 items passed, 1293 s
   PASS  constrained  33 of 33 items passed, 1295 s
   PASS  clocks       26 of 26 items passed, 1296 s
   PASS  sdc          39 of 39 items passed, 1299 s
   PASS  gatesim      24 of 24 items passed, 1322 s
   PASS  drc          3 of 3 items passed, 1386 s
   PASS  power        4 of 4 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 1545 s
   PASS  goals        10 of 10 items passed, 0 s
           power_mw 77.769 (at most 95), cell_power_mw 6.4455 (at most 7.5),
           cell_area_um2 9478.1 (at most 9498.6), die_area_um2 34155 (at most 34155), ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 mutants of the whole design and 19 of 20
of the control logic. Its survivors are the two of release 1.0
(specification, section 15.2): ``ccc_inflight.v`` line 210, a fill
buffer's wake-up taken as 1 in the logic of the forced status, and
``ccc_ctx_tags.v`` line 223, the T register's clock gate enabled in every
cycle. Coverage was 98.67% of lines and 97.56% of branches; equivalence
proved all 558 outputs, 14,755 next states and 1,158 macro inputs.

3 Before and after
==================

Release 1.0 figures are from run r12 (commit ``bd848e8``), release 1.2
figures from run r17; both are whole sign-offs of clean checkouts. Slack
is the worst of every path group in the mode, with 5% OCV and the macros'
10%. Cells per stage come from ``make cell-count``.

===================================  ==================  ==================
Figure                               1.0 (r12)           1.2 (r17)
===================================  ==================  ==================
Setup, func and mbist, SS            +144.9 ps           +147.5 ps
Setup, func and mbist, TT            +271.5 ps           +269.0 ps
Setup, func and mbist, FF            +318.9 ps           +320.9 ps
Setup, shift and capture, SS         +1,572.3 ps         +4,810.4 ps
Hold, func, FF                       +7.2 ps             +4.1 ps
Hold, shift, mbist and capture, FF   +7.2 ps             +3.4 ps
Hold, every mode, TT                 +14.1 to +15.4 ps   +11.3 ps
Hold, every mode, SS                 +24.9 ps            +21.3 ps
Clock skew (clk)                     42.5 ps             64.1 ps
Port skew (clk, func, SS)            18.4 ps             22.0 ps
Clock slew, TT                       24.2 ps             26.2 ps
Power at the workload, TT            114.99 mW           77.77 mW
  macro figures added by sign-off    63.00 mW            63.00 mW
  macro views                        43.70 mW            8.32 mW
  clock network                      2.28 mW             1.64 mW
  sequential                         3.60 mW             2.51 mW
  combinational                      2.21 mW             2.17 mW
  hold-repair cells                  0.22 mW             0.13 mW
Cell power (power less macros)       8.29 mW             6.45 mW
Static drop VDD, VSS (workload)      1.43%, 1.57%        1.03%, 1.14%
Static drop VDD, VSS (BIST)          1.43%, 1.57% (1.1)  1.42%, 1.56%
Synthesized cells                    44,514              45,078
Cells after placement                47,774              48,283
Cells after the tree                 49,126              49,828
Cells after repair                   52,748              52,950
Cells after routing                  54,607              53,065
Hold-repair cells                    3,675               1,288
Repair cells after the tree          1,924               2,135
Clock tree cells                     1,348               1,541
Cell area                            9,498.6 um2         9,478.1 um2
Wire length                          606,966 um          645,029 um
Vias                                 663,808             682,595
Global-route overflow (adjusted)     20 gcell edges      17 gcell edges
Router and DRC violations            0 and 0             0 and 0
Macro path slack (own check)         230.4 ps            217.2 ps
SLVT share (own check)               2.91%               5.29%
===================================  ==================  ==================

The worst shift and capture setup path of release 1.2 runs from a scan
lockup latch into an APB register; the paths of the two releases were not
compared. Hold at FF is lower, as expected once the repair no longer pads
ends that meet its margin and asks 5 ps at the route stage; its worst end
is a BIST collar's address register into its macro (``u_ctx_data7``),
whose clock the layout sets ahead of the registers. The rise of clock skew
and of wire length was not traced to its causes.

4 Power by group
================

The table below is ``scripts/power_groups.py`` (``make power-groups``) on
the output of the release run, as printed. The record run's output, with
the same figures, was emptied by the release run.

.. code-block:: text

   Read from ``/var/cache/ccc-rel12/signoff/ccc``, the sign-off output of ccc,
   whose power check reads: 77.77 mW on the run test=workload, mode func, corner TT.

   ========================================  =========  ============  ============  ============  ============
   Group                                     Cells      Internal      Switching     Leakage       Total mW
   ========================================  =========  ============  ============  ============  ============
   clock network                             1,701      0.663         0.967         0.007         1.637
   sequential                                14,781     2.307         0.154         0.048         2.510
   combinational                             35,295     0.673         1.435         0.066         2.173
   hold-repair cells                         1,288      0.054         0.071         0.000         0.125
   physical (tap, fill, decap)               79,585     0.000         0.000         0.000         0.000
   macro views                               18         5.969         0.034         2.320         8.323
   macro figures added by the configuration                                                       63.000
   total (power_mw)                                                                               77.769
   macros (macro_power_mw)                                                                        71.323
   cell power (power_mw - macro_power_mw)                                                         6.445
   ========================================  =========  ============  ============  ============  ============

   In all, 1,215 free-running registers take 1.334 mW, 13,519 gated registers
   take 1.175 mW, 4 mixed registers take 0.000 mW, 43 unclocked registers take
   0.000 mW.

   ``u_inflight.g_entry[*].desc_q``       5,984   gated           0.259
   ``u_inflight.g_entry[*].state_q``      96      free-running    0.102
   ``u_ctx_tags.wdata_q``                 128     gated           0.097
   ``u_miss.g_fill[*].id_q``              96      free-running    0.097
   ``u_desc_in.desc_reg``                 187     gated           0.069

The same-connection flags (``same_q``), which took 1.094 mW in release 1.0,
are gated now and no longer among the 15 largest register groups. The
macro views fall from 43.70 to 8.32 mW: their leakage (2.32 mW) stays, and
the edge charge now comes only in cycles with an access. With the macro
gates held open the views take 43.67 mW (run r16g, 113.60 mW in all), so
the gates save 35.3 mW of view power, of which about 0.19 mW is physical
(each macro's clock pin and the leg below its gate) and the rest an
estimate that rests on views that charge access energy on idle edges
(specification, section 12.4).

5 Power and drop in BIST
========================

``make signoff-mbist-power`` (``signoff/ccc_mbist_power.toml``, ``--only
power,ir``) ran on the working build, whose DEF is r17's, with the
testbench's ``mbist`` run at seed 1 counted from 44,520 to 50,500 ns. Its
``activity/run.log`` gives the start of all four groups from
``test_bist_start`` at cycle 36,366 and 6,592 cycles to done, as the
window assumes. It ended as below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1744 s
   figures: power_mw=113.99
   drop/VDD  1.4244 % (at most 2.5), 9.97 mV at u_mem_array.u_ctx_tag3.g_macro.u_sram.u_macro
   drop/VSS  1.5576 % (at most 2.5), 10.9 mV at u_mem_array.u_ctx_tag1.g_macro.u_sram.u_macro

Power in BIST is 113.99 mW: macros 107.15 mW (63.0 added, 44.15 from the
views, every macro being accessed in every cycle of March C-), cells
6.84 mW. The drop stays within 2.5% on both rails, so the four groups may
run together (BIST programming note, section 7).

6 Hold repair by class and cause
================================

Run r15 traced each of release 1.0's 3,675 hold cells to its cause, and
run r16 changed the flow at each cause, one change a run. The classes are
listed below with release 1.2's cells (``make cell-count``).

==================  =====  =====  ==============================================
Class               1.0    1.2    Cause (r15) and change (r16)
==================  =====  =====  ==============================================
Macro inputs        906    146    the macro clock pins arrived 10 to 33 ps after
                                  their launching registers against a macro hold
                                  of 55 ps. The gate of each macro now hangs on
                                  the free-tree net that sets the macro clock
                                  about 40 ps ahead at FF (22 to 44 ps; the STag
                                  data pair 2 and 3 found no such net and is
                                  +2.5 ps)
Registers, logic    2,403  992    common point at level 2 to 3 of the tree, so
                                  11 to 13 ps of OCV on the parts not common,
                                  above the deficit; of the route-stage cells
                                  most padded ends that met the margin. The
                                  repair no longer pads such ends, and the route
                                  stage asks 5 ps (the shift from global-route
                                  estimate to extraction) in place of 10
Scan links          366    150    links across clock leaves (all but four), 225
                                  of them with a derated skew over 30 ps; the
                                  same two repair changes. The lockup rule still
                                  compares latencies without derates
Route stage (all)   1,859  115    global routes delay the clock pins by about 20
                                  ps and the capture side 5.4 ps more; with the
                                  tree-stage margin asked again, 1,327 ends got
                                  cells, of which 211 were under the margin
==================  =====  =====  ==============================================

The tree's structure and common depth were not changed; the tree-stage
margin stays 10 ps, which covers the placement to global-route shift
(4.6 ps mean, 4.6 ps sigma).

7 Gate enable timing
====================

``make check-macro-slack`` times each macro gate's enable pin (``ENA`` of
``u_macro_gate``) at SS in func with the extracted parasitics, split by
source: paths that start at a macro's read (the tag compare that selects
the data way) and paths from registers alone. Worst slack by macro group
(ps, r17):

==============================  ============  ==============  ==================
Macros                          from a macro  from registers  ``ce_in`` pin
==============================  ============  ==============  ==================
context data ways 0 to 7        344.3         228.9           217.2
context tag ways 0 to 3         376.8         243.5           235.5
STag data ways 0 to 3           452.9         259.2           243.2
STag tag ways 0 and 1           none          728.4           792.0
==============================  ============  ==============  ==================

The data ways' enable follows the tag compare in the same cycle, and its
paths from the tag macros have at least 344.3 ps, so the exact enable
stands and no enable known a cycle earlier was needed (specification,
section 12.4). The worst enable path, 228.9 ps, runs from the segment's
connection register (``u_issue.i_conn[9]``) to ``u_ctx_data7``. Every
gate enable is above the 60 ps asked of macro paths.

8 Views and own checks
======================

``make views`` wrote every view, one router session per corner and mode,
from constraints without the driving cells. The project's checks
(``reports/checks.log`` of the record build) gave the following; each bad
input failed as expected.

==========================  ================================================
Check                       Result
==========================  ================================================
``check-scan-shift``        12 chains of 1,227 to 1,228 flops, 4,806 bits
``check-reset-sim``         11 control outputs known 48 cycles after release
``check-macro-slack``       217.2 ps at ``ce_in``, gate enables 228.9 ps
``check-slvt``              5.29% SLVT cells (limit 25%)
``check-clock-latency``     macro clock offsets within their windows
                            (nearest -96.4 ps at SS, window -138.9 to +59.5)
``check-views-lef``         size and 978 pins equal the DEF's
``check-views-sdc``         each mode's SDC reads alone
``check-abstract-pins``     outline and 978 pins equal release 1.0's
``check-timing-model``      FAIL: ``res_ready`` +17.55 ps at SS setup in
                            func and shift (bound +17.5 ps)
==========================  ================================================

The timing models at SS, TT and FF, func and shift, were compared with
flat timing under the sign-off derates. All ports are within the bounds
but ``res_ready`` at SS (+17.55 ps); at TT it reads +10.89 ps and
``desc_valid`` +16.67 ps at SS. The model writer leaves out the full
adder's output-to-output arc (``FAx1``, ``CON`` to ``SN``) on the credit
counter's path; flat timing with those arcs disabled gives the model's
figure exactly (integration notes, section 3.3).

9 Layout
========

``runs/ccc_layout.png`` and the other pictures of ``runs/`` are r17's
layout, drawn by ``make pictures``; the flow's own drop map reads 1.40% on
VDD and 1.55% on VSS against sign-off's 1.03% and 1.14%, since the map
takes a 20% toggle rate on every net and the specification's macro
figures alone.

10 Failed or not checked
========================

- ``check-timing-model`` fails on ``res_ready`` (above); listed, not
  mended.
- The two surviving sign-off mutants are judged equivalent by reading the
  RTL, not proved. Three of the eleven own mutants of the changed lines
  are judged equivalent (``tests/cases/mutants_survivors.rst``), among
  them the macro gate's test enable tied low, which the bench cannot see
  since it never shifts scan.
- The macro power, and with it the drop, rests on typical-only SRAM views
  and on the specification's per-macro figures; the saving of the macro
  gates beyond about 0.19 mW is an estimate.
- The scan lockup rule compares latencies without derates.
- Setup after the tree reads -333.6 ps on the same-flag gate enables and
  is repaired with 2,055 setup cells (run r16); no earlier enable was
  tried for those gates.
- The causes of the higher clock skew (64.1 against 42.5 ps) and of the
  6% longer wires were not traced.
- The stock DRC markers (80,314 in 15 rules) are not judged by the
  sign-off command and were not read.
- Timing, drop and the bench were not run on the gates-open variant.
