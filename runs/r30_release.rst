.. ===========================================================================
.. r30_release.rst : release 1.4 sign-off from a clean checkout
.. ===========================================================================

=====================================================
Run r30: release 1.4 signed off from a clean checkout
=====================================================

1 What was run
==============

Release 1.4 adds the square level ``ccc_sq`` (records r28 and r29) and
keeps level ``ccc`` as release 1.3 built it. Run r30 signed both off from
one clean clone of commit ``02f9f0a`` into an empty build folder, at eight
router threads, in three sign-off runs one after the other:

.. code-block:: text

   make signoff LEVEL=ccc_sq SIGNOFF_FLAGS=--record    # then runs/signoff.csv committed (a081cdc)
   make signoff LEVEL=ccc_sq SIGNOFF_FLAGS=--release   # after pulling that commit
   make signoff LEVEL=ccc SIGNOFF_FLAGS=--release

Each ``make signoff`` built synthesis, layout, views and the floorplan
check of its level, ran the project's checks into the level's
``reports/checks.log`` and then the sign-off command. The square level's
final DEF is byte for byte that of r29b, on which ``make cell-count``,
``make path-classes``, ``make port-timing``, ``make hold-classes`` and the
pictures were run. The ``ccc`` level's final DEF is byte for byte that of
the layout of release 1.3 (runs r20 and r21).

The commit pulled between the record and the release runs also carries
documents and one change to the bad input of ``make check-scan-links``
(commit ``5d104a0``): in the record run that check passed its bad input on
the square level, because the first scan link with a delay cell, an APB
bridge flop's, met hold without it. The bad input now shorts the link
with the most delay cells. The design files did not change.

2 Sign-off
==========

The record run of ``ccc_sq`` ended in ``SIGNOFF PASS ccc_sq: 28 passed``
and wrote its 19 rows of ``runs/signoff.csv``. The release run against
that record ended as below (excerpt), with ``CHECKS PASS`` from the
project's checks before it.

.. code-block:: text

   PASS  slack        90 of 90 items passed
   PASS  electrical   25 of 25 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       26 of 26 items passed, 2788 s
   PASS  sdc          39 of 39 items passed, 2790 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=79.697 period_ns=1 setup_slack_ns=0.076698 hold_slack_ns=0.004264 ... die_aspect=1 cell_energy_pj=7.3017
   SIGNOFF PASS ccc_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals hold the locked limits of the square level: die area 31,755.2
um2 (at most 32,000), aspect 1.000 (0.99 to 1.01), power 79.70 mW (at
most 95.0), cell area 9,503.4 um2 (at most 9,950) and cell energy 7.30 pJ
(at most 8.82). The mutant check caught 29 of 30 and 19 of 20, with the
survivors of release 1.3, and coverage was 98.68% of lines and 97.44% of
branches, as the RTL is release 1.3's.

The release run of ``ccc`` ran on its build from the same clone, whose
final DEF equals release 1.3's, against the record of run r20. Its
project checks ended in ``CHECKS PASS`` (``make check-scan-links`` now
reports +0.26 ps on ``scan_in[8]``), and the command as below. All 19 of
the record's figures that the run gives equal the record to the digits
that it keeps (a script read both).

.. code-block:: text

   PASS  clocks       26 of 26 items passed, 2203 s
   PASS  sdc          39 of 39 items passed, 2206 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=79.904 period_ns=1 setup_slack_ns=0.031252 hold_slack_ns=0.00026 ... cell_energy_pj=7.5211
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 The square level beside release 1.3
=====================================

Release 1.3 figures are from run r20 (level ``ccc``, commit ``c3d46d9``),
the square level's from this run; both are whole sign-offs of clean
checkouts at 1.000 ns. Slack is the worst of every path group in the mode,
with 5% OCV and the macros' 10%. Cells per stage and repair cells come
from ``make cell-count``, and the repair cells that each layout keeps,
with their area and power, from ``make repair-cells`` on this run's
layouts and sign-off outputs. Macro slack comes from ``make
check-macro-slack`` and overflow from the routing stage's congestion
report.

====================================  ==================  ==================
Figure                                1.3, ccc (r20)      1.4, ccc_sq (r30)
====================================  ==================  ==================
Die                                   261.36 x 130.68 um  178.2 x 178.2 um
Die area                              34,154.5 um2        31,755.2 um2
Setup, func and mbist, SS             +31.3 ps            +76.7 ps
Setup, func and mbist, TT             +110.6 ps           +145.9 ps
Setup, func and mbist, FF             +153.9 ps           +184.3 ps
Setup, shift and capture, SS          +1,611.9 ps         +1,515.1 ps
Hold, every mode, FF                  +0.26 ps            +4.26 ps
Hold, every mode, TT                  +4.6 ps             +11.07 ps
Hold, every mode, SS                  +2.2 ps             +19.18 ps
Macro paths, worst (gate enables)     +110.5 ps           +120.5 ps
Clock skew (clk)                      74.6 ps             60.6 ps
Port skew (clk, func, SS)             33.4 ps             31.5 ps
Clock slew, TT                        27.8 ps             43.4 ps
Power at the workload, TT             79.90 mW            79.70 mW
  macro figures added by sign-off     63.00 mW            63.00 mW
  macro views                         9.38 mW             9.40 mW
  clock network                       2.03 mW             2.01 mW
  sequential                          2.98 mW             2.98 mW
  combinational                       2.36 mW             2.15 mW
  hold-repair cells                   0.15 mW             0.16 mW
Cell energy per cycle                 7.52 pJ             7.30 pJ
Static drop VDD, VSS (workload)       1.08%, 1.20%        0.70%, 0.80%
Static drop VDD, VSS (BIST)           1.54%, 1.69%        1.10%, 1.32%
Synthesized cells                     45,655              45,655
Cells after placement                 48,884              50,874
Cells after the tree                  50,461              52,446
Cells after repair                    52,883              53,524
Cells after routing                   53,063              53,614
Setup-repair cells at placement       0                   3,446
Setup-repair cells after the tree     1,551               603
Setup-repair cells in the layout      1,551               3,548
  their area                          113.5 um2           289.7 um2
  their power at the workload, TT     0.32 mW             0.70 mW
Slew and load cells in the layout     1,048               123
Hold-repair cells                     1,579               1,389
  on scan links                       188                 247
  on macro inputs                     139                 80
Spare cells                           559                 377
Cell area                             9,501.9 um2         9,503.4 um2
SLVT share of logic cells             5.82%               2.61%
Routed wire                           650,189 um          661,933 um
Overflow (gcell edges, adjusted)      5                   0
====================================  ==================  ==================

The square level keeps 45.4 ps more setup and 4.0 ps more hold at FF than
release 1.3 with the same RTL, cell area and power. Its placer repairs as
it places, so most setup-repair cells come at placement rather than after
the tree. The layout keeps 3,548 of them (289.7 um2, 0.70 mW) against
release 1.3's 1,551 (113.5 um2, 0.32 mW), and 123 slew and load cells
against 1,048. The skew fell by 14.0 ps, as the tree of the square die
spans at most 174 um against 257 um. The clock slew rose to 43.4 ps at a
scan lockup latch (``scan_lockup_1``), 16.6 ps within the limit of 60 ps.
The latch stands 54 um from the BUFx4 leaf buffer of its APB branch,
where release 1.3's latch of that name is 37.5 um from a BUFx8 (record
r32). The drop falls by a third, as every cell lies within about 35 um of
a bump of each rail on the smaller die.

4 Path classes and hold margins
===============================

``make path-classes LEVEL=ccc_sq`` finds no setup endpoint under +60 ps on
the final layout, in func or mbist (release 1.3: 10). ``make
hold-classes LEVEL=ccc_sq`` gives the hold margins at FF by class,
functional paths apart. No class has an endpoint under +5 ps.

.. code-block:: text

   Mode      Class                              Endpoints   Worst ps  Worst endpoint
   func      paths to output ports                    475      17.95  res_data[176]
   func      scan links                            14,712       5.23  u_inflight.g_entry[30].desc_q[179]/SI
   func      macro inputs                           1,140      15.33  u_mem_array.u_ctx_tag3...u_macro/wd_in[23]
   func      synchronizer first stages                  4      12.96  u_regs.u_bist_pin_sync.stage1/D
   func      clock gate enables                       159      50.47  u_miss.u_r_gate.u_icg/ENA
   func      port inputs                              441       8.82  u_miss.r_id_q[0]/D
   func      functional register to register       14,241       8.64  u_issue.r_desc[87]/D
   shift     macro inputs                           1,140      12.69  u_mem_array.u_ctx_data4...u_macro/we_in
   shift     functional register to register       14,283       7.06  u_regs.access_addr[2]/D

The other modes repeat these figures (capture as shift, mbist as func but
for the macro inputs at +13.38 ps). Release 1.3's thinnest class was the
scan links at +0.26 ps (``scan_in[8]``), where the square level keeps
+5.23 ps, and sign-off's hold figure of +4.26 ps lies on a scan link in
func. 

5 Skew trace
============

``make skew-trace`` ran with the layout and sign-off output of release
1.3 (run r20's layout, with a sign-off ``--only clocks`` run on it) and of
the square level (this run), at four router threads. Sign-off's figure and
the trace agree: 71.3 ps in func at SS for release 1.3 (74.6 ps in shift
and capture) and 60.6 ps for the square level.

.. code-block:: text

   run    registers  earliest                                  latest                     skew
   r20       14,643     296.7  u_mode.count[1]/CLK           368.0  scan_lockup_0/CLK     71.3
   r30       14,643     322.4  u_inflight.g_entry[1].desc_q  383.0  scan_lockup_2/CLK     60.6

   run     median    early     late  late with the macro branches' delay off
   r20      328.3     31.7     39.6     39.6
   r30      338.6     16.2     44.3     24.6

The square level's tree is about 10 ps later at its median and 15 ps
tighter at its early end, where release 1.3's earliest register sat on a
short free branch. The late end is again a scan lockup latch on a gated
branch, here the C2 gate of the context data unit (``u_ctx_data.u_c2_gate``,
128 flops, up to 383.0 ps), and without the macro clock branches' delay the
late tail is 24.6 ps. The wire of the scan links fell from 102,000 to
71,049 um of placement distance, as the square die keeps the chains
shorter.

The plan of the square level's tree for its gated branches and lockup
latches is that of release 1.3, kept on this evidence: every clock gate is
a sink of the tree builder, which balances the gated branches within its
skew bound, the macro gates are moved up the tree to their advance of 40
ps, and each lockup latch takes the clock of its launching leaf, so that a
link keeps the hold of its own leaf. The same-flag gates need no other
place in the tree, since their enables meet timing after the tree (run
r29b), and copying them among their flops did not help (run r29c). No
limit binds the skew (sign-off's clock check passed, and the largest clock
slew is 43.4 ps of 60 at ``scan_lockup_1``).

6 Power and drop in BIST
========================

``make signoff-mbist-power LEVEL=ccc_sq`` ran on the release build after
the square level's release run, with the window of release 1.3 (38,050 to
43,100 ns of the testbench's ``mbist`` run at seed 1), which is March C-
of all four groups, since the bench's cycle count is release 1.3's (6,664).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1159 s
   figures: power_mw=122.62
   drop/VDD  1.0951 % (at most 2.5), 7.67 mV at u_mem_array.u_ctx_data6.g_macro.u_sram.u_macro
   drop/VSS  1.318 % (at most 2.5), 9.23 mV at u_mem_array.u_stag_tag1.g_macro.u_sram.u_macro

Power in BIST is 122.62 mW (macros 114.56 mW, cells 8.07 mW), within 0.11
mW of release 1.3's 122.51 mW, and the drop is 1.10% on VDD and 1.32% on
VSS against 1.54% and 1.69%, so the four groups may run together on the
square level too.

7 Failed or unchecked
=====================

- In the record run, ``make check-scan-links-bad`` passed its bad input
  on the square level, so that run's checks ended in ``CHECKS FAIL``
  (section 1). The bad input was changed before the release run, whose
  checks passed.
- The gate-clone variant of the same-flag gates (r29c) was not taken. A
  variant that clocks each lockup latch from an ungated leaf near the
  median latency was being built on ``ccc`` while this release was signed
  off; it was not judged here, and the square level's tree treats its
  gated branches and latches as release 1.3's does.
- The macro timing rests on typical-only SRAM views, and the macro power
  on the specification's figures and those views.
- The block was not timed inside a top, for either level.
- The stock DRC markers of this run were not read by place.
- Record r32 traced the clock slew after this run. Its router trace puts
  the clock pins of the macro clock gates at up to 53.5 ps on the square
  level and 66.8 ps on ``ccc``, which sign-off's clock slew figure does
  not name. This was not examined further.
