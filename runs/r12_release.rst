.. ===========================================================================
.. r12_release.rst : release sign-off of the closed layout
.. ===========================================================================

==============================================
Run r12: release sign-off of the closed layout
==============================================

Run r12 is the first whole sign-off of the block with every change made
after run r06: the register removal (r08), the stuck-tag write back, the
scan chains ordered by clock leaf (r09), the designed pin plan with spare
cells (r10), and the hand-off views with their checks (r11). ``make
signoff`` rebuilt the block from a clean checkout of commit ``bd848e8``
through GDS and the views, and ran the project's own checks with their
bad inputs, which all passed. The sign-off command refuses ``--release``
and ``--record`` in one run, so it then ran twice on that build: once with
``--record``, which wrote ``runs/signoff.csv``, and once with ``--release``
from commit ``bc087a8``, which adds that file and documents to
``bd848e8``. The build with its checks took 8.5 minutes with 8 router threads, and
each sign-off run about 33 minutes.

Verdict
=======

The record run ended as shown below, in SIGNOFF PASS.

.. code-block:: text

   PASS  slack        90 of 90 items passed, 913 s
   PASS  ir           2 of 2 items passed, 1774 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ccc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run, with the record in place, ended as shown below.

.. code-block:: text

   PASS  slack        90 of 90 items passed, 532 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks marked not applicable have nothing to judge here. No
``[frozen]`` table is set, since no ECO was run, the kit has no antenna
rules, no view is committed for ``rebuilt``, no macro is a hardened block,
and no project fault is listed.

Main figures
============

The main figures of r12 are listed below beside those of r06, the last
whole sign-off, and r07, the grid change that followed it.

=================================  ==================  ==================
Figure                             r06 / r07           r12
=================================  ==================  ==================
Setup slack, func and mbist, SS    +125.0 ps           +144.9 ps
Setup slack, shift and capture     +1,468.7 ps         +1,572.3 ps (SS)
Hold slack, every mode, FF         +3.9 ps             +7.2 ps
Clock skew                         35.5 ps             42.5 ps
Port skew (clk)                    18.6 ps             18.4 ps
Clock slew, TT                     23.5 ps             24.2 ps
Synthesized cells                  44,837              44,514
Cells after routing                66,407              54,607
Cell area                          10,325 um2          9,499 um2
Utilization after routing          64.7%               62.2%
Wire length                        .                   606,966 um
Global-route overflow (adjusted)   31 gcell edges      20 gcell edges
Router and DRC violations          0 and 0             0 and 0
Power at the workload, TT          115.1 mW            115.0 mW
Static drop VDD, VSS               1.43%, 1.57% (r07)  1.43%, 1.57%
=================================  ==================  ==================

Timing of paths into and out of the macros rests on their typical-only
views, so those slacks are estimates. The stock DRC markers (78,860) are
not judged by the sign-off command and were not read.

Own checks
==========

The project's own checks ran on the same layout and each failed on its
bad input, as ``make checks`` requires. Their results are listed below.

==========================  ================================================
Check                       Result
==========================  ================================================
``check-floorplan``         pass, 976 pins on their edges, chains of 1,227
                            to 1,228 flops
``check-scan-shift``        12 chains shifted through, 4,807 bits compared
``check-reset-sim``         11 control outputs known 48 cycles after release
``check-macro-slack``       230.4 ps at the macro pins (limit 60 ps)
``check-slvt``              2.91% SLVT cells (limit 25%)
``check-clock-latency``     worst macro clock offset -28.0 ps (bound 30 ps)
``check-views-lef``         abstract size and 978 pins equal the DEF's
``check-views-sdc``         each mode's SDC reads alone
``check-timing-model``      every port within the tolerance of r11
==========================  ================================================

Cells by stage
==============

``make cell-count`` splits the cells that each stage adds by class. The
table below is for the layout of r07 (44,855 synthesized cells), where
hold repair on scan links dominated.

.. code-block:: text

   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   Class                     floorplan        place         tree       repair        route        final
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   netlist or other             44,780            0            0            0            0            0
   tie cell                         57          184            0            0            0            0
   port buffer                       0          904            0            0            0            0
   scan_en tree                      0          658            0            0            0            0
   clock tree                        9            0        1,685            0            0            0
   slew and load                     0        1,122            0           54            0            0
   setup                             0            0            0        1,561            0            0
   hold: scan link                   0            0            0        9,950        3,840            0
   hold: macro input                 0            0            0          721           50            0
   hold: register                    0            0            0          486          337            0
   hold: logic                       0            0            0          106           38            0
   physical                      5,333            0            0            0            0       76,715
   removed                           0          -12            0         -123            0            0
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   standard cells               44,846       47,702       49,387       62,142       66,407       66,407
   ======================  ===========  ===========  ===========  ===========  ===========  ===========

   Synthesized cells: 44,837 standard cells and 18 macros. The synthesis
   report's count of 44,855 takes both. The first stage's added count
   includes the netlist.

The same table for r12 is below. Ordering the chains by clock leaf after
the tree took the hold cells on scan links from 13,790 to 366, and the
whole layout from 66,407 to 54,607 cells. The spares are the 559 cells
added at placement. Functional hold cells rose from 1,738 to 3,309
and setup repair cells from 1,561 to 1,874. The cause of that rise was not
traced. The tree, the pins and the netlist all differ between the two
layouts, and the repair before routing no longer runs out of buffers on
the scan links.

.. code-block:: text

   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   Class                     floorplan        place         tree       repair        route        final
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   netlist or other             44,406            0            0            0            0            0
   tie cell                        108            2            0            0            0            0
   port buffer                       0          853            0            0            0            0
   scan_en tree                      0          647            0            0            0            0
   scan lockup                       0            0            4            0            0            0
   spare                             0          559            0            0            0            0
   clock tree                        9            0        1,348            0            0            0
   slew and load                     0        1,202            0           50            0            0
   setup                             0            0            0        1,874            0            0
   hold: scan link                   0            0            0          119          247            0
   hold: macro input                 0            0            0          714          192            0
   hold: register                    0            0            0          914        1,300            0
   hold: logic                       0            0            0           67          120            0
   hold: unloaded                    0            0            0            2            0            0
   physical                      5,333            0            0            0            0       74,035
   removed                           0          -12            0         -118            0            0
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   standard cells               44,523       47,774       49,126       52,748       54,607       54,607
   ======================  ===========  ===========  ===========  ===========  ===========  ===========

   Synthesized cells: 44,514 standard cells and 18 macros. The synthesis
   report's count of 44,532 takes both. The first stage's added count
   includes the netlist.

Worst paths
===========

The five worst setup paths at SS in func, from the sign-off timing report,
are listed below. mbist lists the same five paths with the same slack,
since it times the same core paths with the collars switched to BIST.

.. code-block:: text

   func/SS/setup.rpt
       +144.9 ps  clk        u_regs.ctx_base_lo[5]$_SDFF_PP0_
                             -> u_miss.g_evict[1].addr_q[34]$_DFF_P_
       +146.0 ps  clk        u_regs.ctx_base_lo[5]$_SDFF_PP0_
                             -> u_miss.g_evict[1].addr_q[33]$_DFF_P_
       +146.2 ps  clk        u_regs.ctx_base_lo[5]$_SDFF_PP0_
                             -> u_miss.g_evict[1].addr_q[31]$_DFF_P_
       +147.0 ps  clk        u_regs.ctx_base_lo[5]$_SDFF_PP0_
                             -> u_miss.g_evict[1].addr_q[25]$_DFF_P_
       +147.1 ps  clk        u_regs.ctx_base_lo[5]$_SDFF_PP0_
                             -> u_miss.g_evict[1].addr_q[27]$_DFF_P_

All five run from bit 5 of ``CTX_BASE_LO`` through the ripple carry of the
eviction address adder (context base plus set index) into the address
register of eviction entry 1. The carry passes 13 full adders, and the
base register's clock arrives about 50 ps after the capture register's,
since it sits behind its own clock gate. The path meets timing with 145 ps
to spare.

The worst hold paths at FF are listed below for each mode, two a mode.

.. code-block:: text

   func/FF/hold.rpt
         +7.2 ps  clk        u_inflight.g_entry[10].desc_q[40]$_SDFF_PP0_
                             -> u_inflight.g_entry[24].desc_q[36]$_SDFF_PP0_
         +9.2 ps  clk        u_inflight.g_entry[8].desc_q[56]$_SDFF_PP0_
                             -> u_inflight.g_entry[12].desc_q[80]$_SDFF_PP0_
   mbist/FF/hold.rpt
         +7.2 ps  clk        u_inflight.g_entry[10].desc_q[40]$_SDFF_PP0_
                             -> u_inflight.g_entry[24].desc_q[36]$_SDFF_PP0_
         +9.2 ps  clk        u_inflight.g_entry[8].desc_q[56]$_SDFF_PP0_
                             -> u_inflight.g_entry[12].desc_q[80]$_SDFF_PP0_
   shift/FF/hold.rpt
         +7.2 ps  clk        u_inflight.g_entry[10].desc_q[40]$_SDFF_PP0_
                             -> u_inflight.g_entry[24].desc_q[36]$_SDFF_PP0_
         +9.2 ps  clk        u_inflight.g_entry[8].desc_q[56]$_SDFF_PP0_
                             -> u_inflight.g_entry[12].desc_q[80]$_SDFF_PP0_
   capture/FF/hold.rpt
         +7.2 ps  clk        u_inflight.g_entry[10].desc_q[40]$_SDFF_PP0_
                             -> u_inflight.g_entry[24].desc_q[36]$_SDFF_PP0_
         +9.2 ps  clk        u_inflight.g_entry[8].desc_q[56]$_SDFF_PP0_
                             -> u_inflight.g_entry[12].desc_q[80]$_SDFF_PP0_

Both are scan links within one clock leaf, from a flop's QN straight to
the next flop's SI with no delay cell. The launching flop's clock-to-output
covers the library hold time, the 8 ps uncertainty and the small skew
inside the leaf. Every mode reports them, because the hold check at the SI
pin does not depend on scan_en.

Not checked
===========

The sign-off command states what its checks left out, and the notes of
the release run that matter here are the following.

* The kit has no LVS deck, so the GDS's metal and vias were traced to the
  cells' pins and no device was extracted.
* The DRC deck ran on 76 of the die's 378 windows, and the 78,860 stock
  markers in 15 rules are not judged.
* One set of RC rules serves the slow and the fast corner.
* The crossings check did not search the shift mode.
* Equivalence and the rtl check compare the functional mode only (scan_en
  and test_mode at 0), and 64 of 45,949 compare points of the rtl check
  rest on random cycles.
* The macro paths, the macro power and the drop rest on typical-only
  macro views.

The TT timing models were written but not compared with flat timing. No
metal-only ECO was signed off; one trial change on a copy of the final
database routed with no violation, and the frozen check was not run on it.
The two surviving mutants are judged equivalent by reading the RTL, not by
proof.
