.. ===========================================================================
.. r20_release.rst : release 1.3 sign-off from a clean checkout
.. ===========================================================================

=====================================================
Run r20: release 1.3 signed off from a clean checkout
=====================================================

1 What was run
==============

Release 1.3 is the function of release 1.2 at a 1.0 GHz clock, with the
changes of record r19 and section 14.8 of the specification. Run r20
signed it off from a clean clone of commit ``c3d46d9`` into an empty build
folder, in two sign-off runs of their own on the same build:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record     # then runs/signoff.csv committed (1626c80)
   signoff run signoff/ccc.toml --release  # after pulling that commit

``make signoff`` built synthesis, layout, views and the floorplan check
(8 router threads), ran the project's checks into ``reports/checks.log``
(``CHECKS PASS``) and then the sign-off command. The final DEF of this
build is byte for byte that of the working build r20b made from the same
files, on which the pictures, ``make cell-count``, ``make path-classes``,
``make port-timing`` and the BIST power were run.

A first record run from commit ``50d8ac7`` (run r20a) ended in SIGNOFF
FAIL on two checks, as below. Its layout is that of r19g.

.. code-block:: text

   FAIL  crossings    8 of 11 items passed, 394 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_apb_bridge.read_data[1] (pclk)
                to scan_out[4] (clk)
           fail synchroniser/u_apb_bridge.request*: ... stage 1 of 2 (u_apb_bridge.u_core_running_sync.stage1)
                must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2, ...stage2
   FAIL  slack        78 of 90 items passed, 690 s
           fail hold/func/FF: -0.003375 ns (at least 0), desc_data[1] to u_desc_in.desc_reg[1]$_DFF_P_/D;
                7 of 30696 endpoints miss, by 0.01072 ns in all

The hold misses came from the flow reading the constraints before any
parasitics, which referred the port budgets to a register 17 ps ahead of
sign-off's choice, so that the layout saw the descriptor inputs 8 ps
better in hold than sign-off did. The crossings came from the scan order:
a synchronizer's first stage was followed on its chain by a lockup latch,
and a chain ended on an APB register. Commits ``0f206dc`` and ``c3d46d9``
mend both in the flow (specification, sections 11.2 and 14.8). On the
mended layout (r20b) a run of ``--only slack,crossings`` passed both, and
the record was run again from a new clean clone.

2 Sign-off
==========

The record run ended in ``SIGNOFF PASS ccc: 28 passed``. The release run
against that record ended as below (excerpt).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  macros       11 of 11 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  electrical   25 of 25 items passed, 563 s
   PASS  corners      17 of 17 items passed, 594 s
   PASS  slack        90 of 90 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 649 s
   PASS  crossings    11 of 11 items passed, 666 s
   PASS  lvs          7 of 7 items passed, 749 s
   PASS  equiv        6 of 6 items passed, 852 s
   PASS  bench        16 of 16 items passed, 884 s
   PASS  routing      6 of 6 items passed, 1176 s
   PASS  gatesim      24 of 24 items passed, 1436 s
   PASS  power        4 of 4 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 1519 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  exceptions   3 of 3 items passed, 1698 s
   PASS  constrained  33 of 33 items passed, 1699 s
   PASS  clocks       26 of 26 items passed, 1700 s
   PASS  sdc          39 of 39 items passed, 1702 s
   PASS  rtl          7 of 7 items passed, 1752 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check caught 29 of 30 mutants of the whole design and 19 of 20
of the control logic. Its survivors are those of releases 1.0 and 1.2
(specification, section 15.2): ``ccc_inflight.v`` line 210 and
``ccc_ctx_tags.v`` line 223. Coverage was 98.68% of lines and 97.44% of
branches, and equivalence proved all 558 outputs, 14,756 next states and
1,158 macro inputs.

3 Before and after
==================

Release 1.2 figures are from run r17 (commit ``f2ab4c2``, 1.176 ns) and
release 1.3 figures from run r20 (1.000 ns); both are whole sign-offs of
clean checkouts. Slack is the worst of every path group in the mode, with
5% OCV and the macros' 10%. Cells per stage come from ``make cell-count``.

===================================  ==================  ==================
Figure                               1.2 (r17)           1.3 (r20)
===================================  ==================  ==================
Clock period, func and mbist         1.176 ns            1.000 ns
Setup, func and mbist, SS            +147.5 ps           +31.3 ps
Setup, func and mbist, TT            +269.0 ps           +110.6 ps
Setup, func and mbist, FF            +320.9 ps           +153.9 ps
Setup, shift and capture, SS         +4,810.4 ps         +1,611.9 ps
Hold, every mode, FF                 +3.4 to +4.1 ps     +0.26 ps
Hold, every mode, TT                 +11.3 ps            +4.6 ps
Hold, every mode, SS                 +21.3 ps            +2.2 ps
Clock skew (clk)                     64.1 ps             74.6 ps
Port skew (clk, func, SS)            22.0 ps             33.4 ps
Clock slew, TT                       26.2 ps             27.8 ps
Power at the workload, TT            77.77 mW            79.90 mW
  macro figures added by sign-off    63.00 mW            63.00 mW
  macro views                        8.32 mW             9.38 mW
  clock network                      1.64 mW             2.03 mW
  sequential                         2.51 mW             2.98 mW
  combinational                      2.17 mW             2.36 mW
  hold-repair cells                  0.13 mW             0.15 mW
Cell power (power less macros)       6.45 mW             7.52 mW
Cell energy per cycle                7.58 pJ             7.52 pJ
Static drop VDD, VSS (workload)      1.03%, 1.14%        1.08%, 1.20%
Static drop VDD, VSS (BIST)          1.42%, 1.56%        1.54%, 1.69%
Synthesized cells                    45,078              45,655
Cells after placement                48,283              48,884
Cells after the tree                 49,828              50,461
Cells after repair                   52,950              52,883
Cells after routing                  53,065              53,063
Setup-repair cells after the tree    2,055               1,551
Hold-repair cells                    1,288               1,579
  on scan links                      150                 188
  on macro inputs                    146                 139
  on registers and logic             992                 1,252
Clock tree cells                     1,541               1,572
Cell area                            9,478.1 um2         9,501.9 um2
SLVT share (own check)               5.29%               5.82%
Wire length                          645,029 um          650,189 um
Vias                                 682,595             668,954
Global-route overflow (adjusted)     17 gcell edges      5 gcell edges
Router and DRC violations            0 and 0             0 and 0
Macro path slack (own check)         217.2 ps            110.5 ps
Macro gate enables (own check)       228.9 ps            110.5 ps
Timing models, largest optimistic    +17.55 ps           +0.04 ps
===================================  ==================  ==================

The setup slack at 1.0 ns is set by the write data gate of the AXI master
(``m_axi_awready`` into ``u_miss.u_w_gate``), an input path that ends at
a clock gate whose clock comes before its registers'. Hold at FF is
+0.26 ps at worst, on ``scan_in[8]`` into the first flop of chain 8. The
flow's own final figure is the same, now that it reads the constraints
again after extraction, and its route stage asks 5 ps of margin on global
routes, which extraction took. Clock skew rose by 10.5 ps; its latest
registers are on the same-flag branches (run r19h), and the rise was not
traced further. Power rose by 2.1 mW for 17.6% more cycles, so the energy
of the cells per cycle fell.

4 Path classes before and after
===============================

Run r18 timed release 1.2's layout at 1.0 ns (676 endpoints under +60 ps,
worst -35.0 ps). ``make path-classes`` on the layout of r20 finds 10, as
below.

.. code-block:: text

   == SS: 10 endpoints below 60 ps
   class                                 count  worst ps depth  max  wire  worst path
   AXI4 port paths                           2      31.3     4    8   14%  m_axi_awready -> u_miss.u_w_gate.u_icg/ENA
   miss unit address arithmetic              8      37.9    20   20    1%  u_miss.g_fill[0].id_q[0] -> u_miss.araddr_q[35]

Every other class of r18 keeps +60 ps or more. The macro pins keep
+110.5 ps at worst (a tag way's gate enable), +142.9 ps at ``we_in`` and
+173.5 ps at ``ce_in``, and the paths from a macro read +172.4 ps.

5 Power by group
================

The table below is ``make power-groups`` on the output of the record run,
as printed.

.. code-block:: text

   ========================================  =========  ============  ============  ============  ============
   Group                                     Cells      Internal      Switching     Leakage       Total mW
   ========================================  =========  ============  ============  ============  ============
   clock network                             1,730      0.848         1.175         0.007         2.030
   sequential                                14,782     2.737         0.188         0.056         2.981
   combinational                             34,972     0.696         1.605         0.060         2.360
   hold-repair cells                         1,579      0.070         0.079         0.001         0.150
   physical (tap, fill, decap)               82,689     0.000         0.000         0.000         0.000
   macro views                               18         7.025         0.038         2.320         9.383
   macro figures added by the configuration                                                       63.000
   total (power_mw)                                                                               79.904
   macros (macro_power_mw)                                                                        72.383
   cell power (power_mw - macro_power_mw)                                                         7.521
   ========================================  =========  ============  ============  ============  ============

The largest register groups are those of release 1.2
(``u_inflight.g_entry[*].desc_q`` 0.303 mW, ``state_q`` 0.120 mW). The
same-connection flags stay gated and are not among the 15 largest.

6 Power and drop in BIST
========================

``signoff run --only power,ir`` with ``signoff/ccc_mbist_power.toml`` ran
on the working build r20b, whose DEF is r20's, with the testbench's
``mbist`` run at seed 1 and 1.0 ns counted from 38,050 to 43,100 ns. A
first pass on r19g, with a window that ended at 43,200 ns, showed from its
``activity/run.log`` that the sign-off bench starts all four groups at
cycle 36,466 and is done 6,664 cycles later, so March C- ends at about
cycle 43,130, and the window was moved inside it (commit ``17bac63``).
The run ended as below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 923 s
           note: activity is counted from 38050 to 43100 ns of the run's 57627.3
   PASS  ir           2 of 2 items passed, 1157 s
   figures: power_mw=122.51
   drop/VDD  1.5441 % (at most 2.5), 10.8 mV at u_mem_array.u_ctx_tag3.g_macro.u_sram.u_macro
   drop/VSS  1.689 % (at most 2.5), 11.8 mV at u_mem_array.u_ctx_tag1.g_macro.u_sram.u_macro

Power in BIST at 1.0 GHz is 122.51 mW: macros 114.51 mW (63.0 added,
51.51 from the views, every macro being accessed in every cycle of March
C-), cells 7.99 mW. The drop stays within 2.5% on both rails, so the four
groups may run together (BIST programming note, section 7).

7 Failed or unchecked
=====================

- Two own mutants of the release 1.3 lines survive the locked testbench
  and are not equivalent (``tests/cases/mutants_survivors.rst``). After
  this run, two own runs around the testbench were added that catch both
  (same file, section 6); they are not part of this sign-off.
- Hold at FF is +0.26 ps, the thinnest margin of the four releases. The
  thinnest hold paths at FF in func (section 8) are scan links and
  ``scan_in[8]`` (+0.3 to +4.7 ps); the functional paths keep +5.7 ps
  (a macro write enable) and +15.2 ps elsewhere. The block was not timed
  inside a top.
- The rise of clock skew from 64.1 to 74.6 ps was not traced in this run;
  run r23 traced it afterwards (record r23_skew_wire_trace).
- The macro timing rests on typical-only SRAM views, and the macro power
  on the specification's figures and those views.
- The stock DRC markers were not read in this run; run r24 read those of
  r21, whose layout is this one (record r24_drc_markers).

8 Rebuild on a replaced machine (run r21)
=========================================

Run r21 rebuilt release 1.3 on a replaced machine, from a clean clone of
commit ``b2acbf1`` (design files of ``c3d46d9``; the later commits change
documents, records and checks only) into an empty build folder, with an
empty HOME, in one run:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     # 48 min 39 s, 8 router threads

The project's checks ended in ``CHECKS PASS`` and the sign-off command as
below. Every one of the 120 figures of the run equals the record of r20 in
``runs/signoff.csv`` to the digits that the record keeps (a script read
both), and the flow's own final report gives r20's row of the run table
(+31.2 ps, hold +0.3 ps, 5 gcell edges over the adjusted capacity, 0
router violations, 9,501.9 um2, 53,063 cells).

.. code-block:: text

   PASS  slack        90 of 90 items passed, 432 s
   PASS  ir           2 of 2 items passed, 1577 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=79.904 period_ns=1 setup_slack_ns=0.031252 hold_slack_ns=0.00026 ... cell_energy_pj=7.5211
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ten worst hold paths at FF in func, from the sign-off's
``timing/func/FF/hold.rpt`` of r21, are below. Nine end at a scan input
(SI) and one at a macro's write enable.

.. code-block:: text

   slack ps  start                                  end
     +0.3    u_inflight.g_entry[31].desc_q[84] QN   u_inflight.g_entry[8].desc_q[133] SI
     +1.5    scan_in[8]                             u_mem_array.u_stag_data0.test_addr[3] SI
     +3.0    u_inflight.g_entry[14].desc_q[66] QN   u_inflight.g_entry[8].desc_q[176] SI
     +4.7    u_inflight.g_entry[21].desc_q[148] QN  u_inflight.g_entry[8].desc_q[70] SI
     +5.7    u_stag.data_write_q[1]                 u_mem_array.u_stag_data2 macro we_in
     +9.4    u_apb_bridge.reset_count[1]            u_apb_bridge.reset_count[0] SI
    +12.6    u_apb_bridge.write_data[12]            u_apb_bridge.write_data[26] SI
    +15.0 to +15.2  three more APB scan links

Every other hold endpoint at FF in func keeps at least +15.2 ps, so the
functional paths keep +5.7 ps at worst (the macro write enable) and +15.2
ps elsewhere. mbist lists the same ten but for the fifth, which is
``u_fpdu.c1_marker_count[3]`` at +5.8 ps; shift and capture list the reset
inputs ``presetn`` and ``rst_n`` into their synchronizers in a path group
of their own (+25.6 to +31.0 ps), and then the first five paths of the
func list, within 0.1 ps of its slacks. A scan link is timed in func although ``scan_en`` low keeps its
data from the flop; ``make check-scan-links`` times the links in shift,
where they are used (worst +1.63 ps).

9 MBIST cycles against the clock period (run r22)
=================================================

Run r22 ran the testbench's ``mbist`` run (seed 1) in the simulator on the
RTL of release 1.2 (commit ``f2ab4c2``) and of release 1.3 (commit
``b94d9ad``, design files of ``c3d46d9``), each at both clock periods,
with the testbench of the lock in both:

.. code-block:: text

   RTL           +period_ns=1.176   +period_ns=1.0
   release 1.2   6,590 cycles       6,668 cycles
   release 1.3   6,590 cycles       6,668 cycles

The count follows the clock period and not the RTL: the testbench's APB
accesses run on the 100 MHz ``pclk``, so the traffic ahead of the start,
and with it the dirty lines that the flush ahead of March C- writes back,
changes with the ratio of the clocks. The sign-off's bench check printed
6,592 (r17) and 6,664 (r20), 2 and 4 cycles from the simulator's figures
here; that difference between the two simulations was not traced.
