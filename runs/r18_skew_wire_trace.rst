.. ===========================================================================
.. r18_skew_wire_trace.rst : clock skew and wire length of release 1.2 traced
.. ===========================================================================

==========================================================
Run r18t: clock skew and wire length of release 1.2 traced
==========================================================

Release 1.0 signed off with a clock skew of 42.5 ps and 606,966 um of
routed wire (run r12). Release 1.2 signed off with 64.1 ps and 645,029 um
(run r17). This record traces both rises to their causes. The skew rise
comes from the macro clock gates of release 1.2, which the flow hangs on
three tree nets that each fed a single gated branch. The wire rise is set
mostly at placement by the netlist of release 1.2, with the setup repair
and the clock tree adding the rest.

1 What was run
==============

Run r18t rebuilt the layout of release 1.0 with ``make finish
ROUTER_THREADS=4 SYNTH_THREADS=4`` in a separate checkout of commit
``acb53e7``, whose design files are those of ``bd848e8``. Its synthesized
cells (44,532), its routed cells (54,607), its final slacks (+132.2 ps
setup at SS, +8.0 ps hold at FF) and its routed wire (606,966 um) are those
of run r12. The sign-off clocks check then ran on it in that checkout
(``signoff run signoff/ccc.toml --only clocks -j 4``). Release 1.2 was read
from the build and sign-off output of run r17 and was not rebuilt.

The two layouts were compared with ``make skew-trace``, with
``SKEW_TRACE_RUNS`` naming the build and sign-off output of r18t and of
r17. The target runs ``scripts/clock_tree_trace.tcl`` through the router
on each final database four times: on extracted parasitics, on placement
estimates, on placement estimates after ``scripts/detach_macro_gates.tcl``
has cut every macro clock branch from the tree, and on placement
estimates with the edit of section 4. Then
``scripts/clock_tree_trace.py`` joins the traced tree with each register's
clock latency from the sign-off timing, and ``scripts/wire_split.py``
splits the routed wire of each final DEF by net class and layer. Its
totals and layer figures equal the sign-off's for both layouts.

2 Clock skew
============

2.1 The sign-off figure
-----------------------

The sign-off figure is the largest spread of register clock latencies
(latest less earliest, each the mean of the early and late arrival) over
every mode and corner. Macro pins and clock gates are not registers in
that count. The table gives the session that sets each figure.

=========  ==========  ======  ============================  =============================
Run        Session     Skew    Earliest register             Latest register
=========  ==========  ======  ============================  =============================
r18t       shift, SS   42.5    ``u_apb_bridge.quiet[2]``     ``u_inflight.g_entry[4]``
                               299.8 ps                      ``.desc_q[158]`` 342.2 ps
r18t       func, SS    40.2    ``u_stag.data_addr_q[2]``     the same, 342.2 ps
                               302.0 ps
r17        func, SS    64.1    ``u_issue``                   ``scan_lockup_1`` 337.6 ps
                               ``.flush_cmd_conn[1][8]``
                               273.5 ps
=========  ==========  ======  ============================  =============================

In release 1.0 the figure came from the shift mode, where the APB bridge
registers take the core clock through the test clock mux and are the
earliest. Release 1.2 gives 64.1 ps in func, mbist and capture and 64.0 ps
in shift. The comparison below is made at func, SS, where the rise is
23.9 ps (40.2 to 64.1 ps).

2.2 Where the spread grew
-------------------------

The following table splits each spread at the median register latency.

=====  =========  ==========  =========  ==========================
Run    Median     Early tail  Late tail  Late tail, macro delay off
=====  =========  ==========  =========  ==========================
r18t   321.0 ps   19.0 ps     21.3 ps    21.3 ps
r17    295.2 ps   21.7 ps     42.4 ps    19.1 ps
=====  =========  ==========  =========  ==========================

The late tail doubled and the early tail grew by 2.8 ps. The last column
takes from each register the delay that the macro clock branches add to
it (its latency on placement estimates with the branches on, less that
with them cut off). Without that delay the late tail of release 1.2 is
19.1 ps, 2.2 ps below release 1.0's.

The branches at the late end of release 1.2 are listed below with their
sign-off latencies at SS, beside the same branches in release 1.0.

=====================================  ======  ===============  ===============  ===========
Gated branch                           Flops   r18t (ps)        r17 (ps)         Macro delay
=====================================  ======  ===============  ===============  ===========
``u_issue.u_t_gate``                   228     311.0 to 319.9   312.5 to 337.6   +23.3 ps
``u_result.g_entry[3].u_gate``         231     305.5 to 331.9   316.9 to 334.1   +29.5 ps
``u_issue.u_r_gate``                   198     313.4 to 323.5   310.0 to 323.8   +22.4 ps
``u_inflight.g_entry[*].u_desc_gate``  5,984   312.2 to 342.2   280.4 to 311.9   .
``u_inflight.g_entry[*].u_same_gate``  1,024   .                281.4 to 301.0   .
free tree                              1,199   302.0 to 331.8   273.5 to 303.6   +2.6 ps
=====================================  ======  ===============  ===============  ===========

The flop counts are release 1.2's. In release 1.0 the free tree had
2,225 flops, the same-flag flops among them, and ``u_issue.u_t_gate`` had
227. The macro delay is the mean over the branch. In release 1.2 the
three branches at the top are the only ones above 315 ps. Each hangs on a
tree buffer that drives its clock gate and, besides it, only macro gates,
which ``flow/macro_clock.tcl`` hung on that buffer's net after the tree
was built, as its report shows.

.. code-block:: text

   reports/macro_clocks.txt (r17)
   u_mem_array.u_ctx_data2.g_macro.u_sram.u_macro     clknet_leaf_10_clk   75.3  113.0  29.2  -26.7
   u_mem_array.u_ctx_data3.g_macro.u_sram.u_macro     clknet_leaf_9_clk    70.9  114.9  28.7  -25.4
   u_mem_array.u_ctx_data4.g_macro.u_sram.u_macro     clknet_leaf_11_clk   65.8  116.2  28.4  -24.4
   ... ctx_data5, ctx_data6, ctx_data7, stag_data0 and stag_data1 also on clknet_leaf_11_clk

The buffers' load before and after the move is given in the table below,
with their delay at SS on placement estimates.

======================  ========  ==============  ====================  =========  ==========
Tree buffer             Master    Drove           Macro gates added     Wire to    Delay, off
                                                                        the gates  and on
======================  ========  ==============  ====================  =========  ==========
``clkbuf_leaf_9_clk``   BUFx4     ``u_r_gate``    ctx_data3             70.9 um    35.6, 52.7
``clkbuf_leaf_10_clk``  BUFx4     ``u_t_gate``    ctx_data2             75.3 um    32.1, 49.8
``clkbuf_leaf_11_clk``  BUFx8     ``g_entry[3]``  ctx_data4 to 7,       309.5 um   29.2, 50.0
                                                  stag_data0 and 1
======================  ========  ==============  ====================  =========  ==========

The wire figures are the move distances of ``reports/macro_clocks.txt``.
The macro gates on ``clknet_leaf_4_clk``, ``clknet_leaf_5_clk`` and
``clknet_leaf_7_clk`` delay the registers behind those nets by up to 13.8
ps as well, but these sit inside the spread. The latest register,
``scan_lockup_1`` (``DLLx3``), is on ``u_issue.u_t_gate``'s branch, nine
cells below the clock port.

.. code-block:: text

   r17: scan_lockup_1/CLK, sign-off 337.6 ps, trace SS late 343.3 ps, level 9
       clkbuf_0_clk                 BUFx12_ASAP7_75t_L   in    5.3 out   35.1 fanout   1 wire  131.8 um
       clkbuf_1_0__f_clk            BUFx12_ASAP7_75t_L   in   49.7 out   92.0 fanout   6 wire   58.2 um
       clkbuf_2_0__f_clk            BUFx8_ASAP7_75t_L    in   97.0 out  133.3 fanout   2 wire   49.9 um
       clkbuf_leaf_10_clk           BUFx4_ASAP7_75t_L    in  134.6 out  183.1 fanout   2 wire   75.1 um
       u_issue.u_t_gate.u_icg       ICGx1_ASAP7_75t_L    in  184.0 out  209.6 fanout   1 wire    1.3 um
       clkbuf_0__15708_             BUFx12_ASAP7_75t_L   in  209.8 out  248.2 fanout   3 wire  133.5 um
       clkbuf_2_0__f__15708_        BUFx8_ASAP7_75t_L    in  255.2 out  297.3 fanout   4 wire   48.9 um
       clkbuf_leaf_0__15708_        BUFx12_ASAP7_75t_L   in  300.4 out  339.7 fanout  20 wire   62.0 um

2.3 What did not move the figure
--------------------------------

The tree builder's own figures did not worsen. Its logs give the lines
below (r18t first).

.. code-block:: text

   [INFO CTS-0901]  Latency 311.1 - 348.9 ps, skew 37.9 ps, largest slew at a register 38.6 ps, wire 63122 um
   [INFO CTS-0901]  Latency 293.7 - 326.9 ps, skew 33.2 ps, largest slew at a register 39.1 ps, wire 68757 um

The skew appeared after the builder, when the macro gates were moved.
Tree depth is alike in both layouts (6 to 8 buffer levels by the builder,
7 to 9 cells from the port to a register in the trace). Release 1.2 has
1,245 leaf drivers with a mean of 11.8 registers each, against 1,041 with
14.1. The 1,024 same-flag flops lie between 281.4 and 301.0 ps, within 14
ps of the median on either side, so the 32 same-flag gates add nothing to
the figure. Their cost is in setup. The timer's own pair report is set by
a clock gate enable in both layouts, as below, and barely changed.

.. code-block:: text

   r18t   365.9 source latency u_inflight.g_entry[17].desc_q[0]$_DFF_P_/CLK ^
         -146.0 target latency u_issue.u_i_gate.u_icg/CLK ^        242.0 setup skew
   r17    341.1 source latency u_issue.t_index[3]$_DFF_P_/CLK ^
         -120.5 target latency u_issue.u_i_gate.u_icg/CLK ^        244.2 setup skew

Over the timed register pairs of the sign-off (57,433 in r18t, 57,312 in
r17), the largest skew in size grew from 33.2 to 53.9 ps. Both worst pairs
of release 1.2 have an end on ``u_result.g_entry[3].entry_q[20]``, one of
the flops that the macro gates delay.

=====  ====================================  =====================================  ======
Run    Launch                                Capture                                Skew
=====  ====================================  =====================================  ======
r18t   ``u_inflight.g_entry[17].desc_q[0]``  ``u_regs.access_wdata[18]`` (SI)       -26.3
r18t   ``u_issue.flush_cmd_conn[0][19]``     ``u_inflight.g_entry[17].desc_q[19]``  +33.2
r17    ``u_result.g_entry[3].entry_q[20]``   ``u_issue.i_desc[103]`` (SI)           -53.9
r17    ``u_issue.c1_desc[20]``               ``u_result.g_entry[3].entry_q[20]``    +37.1
=====  ====================================  =====================================  ======

2.4 Share of each cause
-----------------------

The 21.6 ps rise of the sign-off figure is split as follows, from the
sign-off latencies at SS and the macro delay of section 2.2. Each part is
rounded to 0.1 ps.

=================================================================  ========
Cause                                                              ps
=================================================================  ========
Macro gates on the three lone gate-driving buffers (late tail)     +23.3
Rest of the tree, late tail                                        -2.2
Early tail (earliest register on the free tree, not traced)        +2.8
Release 1.0's figure from shift rather than func (APB registers)   -2.3
Total, 42.5 to 64.1 ps                                             +21.6
=================================================================  ========

The macro delay rests on placement estimates (section 6). Taken at face
value, the macro gates account for more than the whole rise. Without
them the registers behind the nets that carry them would also arrive
earlier, so the tree of release 1.2 would then have between about 40 ps
(on estimates alone) and 50 ps (sign-off latencies less the estimated
shift) of skew at func SS.

3 Wire length
=============

3.1 By net class
----------------

The table gives the routed wire by the class of each net's driver (the
cell classes of ``make cell-count``). Clock nets are split into the free
tree (ahead of every gate), gated branches, the same-flag branches and the
macro gate to macro nets. Flop outputs that also feed a scan input are a
class of their own, as nearly every scan link shares its net with logic.

========================  ========  ==========  ========  ==========  =========  =======
Net class                 r18t      r18t um     r17       r17 um      Change um  Share
                          nets                  nets
========================  ========  ==========  ========  ==========  =========  =======
clock: free tree          179       5,656       192       4,851       -805       -2.1%
clock: other gates        1,290     58,198      1,425     63,745      +5,547     +14.6%
clock: same-flag gates    0         0           68        1,172       +1,172     +3.1%
clock: macro gates        0         0           18        57          +57        +0.1%
signal with a scan link   14,345    140,879     14,502    155,101     +14,222    +37.4%
scan_en tree              648       11,672      650       12,463      +792       +2.1%
scan lockup               4         21          4         66          +45        +0.1%
hold repair               3,673     3,462       1,285     957         -2,505     -6.6%
setup repair              1,873     64,204      2,054     72,571      +8,367     +22.0%
slew and load             1,180     68,475      1,114     68,544      +69        +0.2%
port buffer               853       13,825      853       17,582      +3,757     +9.9%
port net                  403       912         403       910         -2         -0.0%
tie cell                  98        308         98        317         +9         +0.0%
spare                     43        232         43        235         +3         +0.0%
other signal              31,986    239,121     32,317    246,458     +7,337     +19.3%
all signal nets           56,575    606,966     55,026    645,029     +38,063    +100.0%
========================  ========  ==========  ========  ==========  =========  =======

Signal nets of the netlist (the two classes with and without a scan link)
give 21,559 um, 57% of the rise, of which the nets driven in
``u_inflight`` give 7,536 um and those in ``u_mem_array`` 7,238 um. The
macro gate enables take only 339 um and their test enables 715 um, so
most of the ``u_mem_array`` rise is in the collars' other nets and was not
traced further. The scan links themselves, measured as the placement
distance from each launching cell to its SI pin through hold cells, grew
from 96,523 to 100,544 um. The setup repair gives 22% with 181 more
cells. Setup at SS after the tree reads -333.6 ps in r17 against -142.5
ps in r18t (``reports/4_tree_summary.txt``), and run r16 found those
paths on the same-flag gate enables, which the tree reaches about 110 ps
before the registers. The clock nets give 16% (184 more tree cells and
50 more gates) and the port buffers' nets 10%. The removed hold cells take
back 2,505 um, as they stood beside their loads on short nets.

3.2 At placement and by layer
-----------------------------

Most of the rise is present before the tree is built. The detailed
placement of the place stage ends at 433,861 um of HPWL in r18t and
459,040 um in r17 (+25,179 um, +5.8%), and its first global placement at
369,116 and 388,785 um (+5.3%). The port buffers and the scan_en tree are
placed there too. The routed wire by layer follows.

=====  ==========  ==========  =========
Layer  r18t um     r17 um      Change um
=====  ==========  ==========  =========
M2     82,585      82,324      -261
M3     133,898     137,566     +3,668
M4     146,222     153,262     +7,040
M5     87,690      96,799      +9,109
M6     126,324     137,934     +11,610
M7     30,246      37,143      +6,897
=====  ==========  ==========  =========

M5 to M7 take 27,616 um, 73% of the rise, so the added wire is in longer
nets routed on the upper layers.

4 Fix for the next layout
=========================

The macro gate move in ``flow/macro_clock.tcl`` picks a free tree net by
the arrival at its driver alone and never times the load it adds. The
next layout (release 1.3, at a 1.0 ns clock) could take the changes
below. Neither was applied to the flow.

* Leave out every tree net whose only other load is a clock gate, and
  hang the gates of each chosen net on a buffer of their own (``BUFx4``)
  placed beside the net's driver, so that the net takes one input pin
  instead of up to six ``ICGx4`` pins and 310 um of wire. The choice of
  net then has to count that buffer's delay against the advance.
* Time the registers again after the move and refuse a net whose
  registers or gated branches it delays by more than a few ps. The
  register spread after the move could be written to
  ``reports/macro_clocks.txt`` next to the tree builder's figure.

The first change was tried on the final database of r17 alone, on
placement estimates, with ``scripts/buffer_macro_gates.tcl`` (the fourth
trace of ``make skew-trace``). It puts the gates of each of the seven
nets behind one new ``BUFx4`` at the net's driver and keeps the nets that
the move chose. The table gives the register spread at SS (late arrival).

===============================  ========  ========  ========  ================
r17 on placement estimates       Earliest  Latest    Spread    Macro clock, FF
===============================  ========  ========  ========  ================
as built                         308.4     368.8     60.4      .
macro branches cut off           302.9     343.1     40.2      .
macro gates behind own buffers   303.6     343.1     39.5      +21.1 ps later
===============================  ========  ========  ========  ================

The buffers take back the whole delay of the macro gates, but they also
put the macro clock pins 21.1 ps later at FF (13.1 to 26.7 ps), about half
of the 40 ps advance. The move would therefore have to choose nets about
one buffer delay earlier. Applied as a shift to the sign-off latencies of
r17, the same edit gives 50.0 ps, since the registers behind the nets
that lose their gate load then become the earliest, so the figure after
the fix is expected between about 40 and 50 ps until the tree is built
and extracted with it. No layout change found here takes back the wire,
which comes from the placement of the release 1.2 netlist. The setup
repair part follows from the same-flag gate enables, which a tighter
clock would only raise.

5 Sign-off of r18t
==================

The sign-off clocks check of r18t passed in 2,670 s, with the lines
below. Its clock skew (42.5 ps), clock slew (24.2 ps) and func port skew
(18.4 ps) are those of run r12. Its port skew figure over every mode is
20.8 ps, set in shift. Release 1.2's figures were read from the output of
run r17 and not run again.

.. code-block:: text

   PASS  clocks       26 of 26 items passed, 2670 s
   port_skew/func/SS/clk 0.018427 ns (at most 0.0588), u_stag.data_addr_q[1]$_SDFF_PP0_/CLK at 0.3022, mean 0.3206
   slew/func/TT 24.226 ps (at most 60), u_regs.ctx_base_lo[13]$_SDFF_PP0_/CLK; 0 of 14737 pins over
   report figures: clock_skew_ns 0.042463, port_skew_ns 0.020796, clock_slew_ps 24.226

6 Not checked
=============

* The delay that the macro gates add (sections 2.2 and 2.4) comes from
  placement estimates on the final database, with and without the macro
  branches, not from extracted parasitics. The spread of release 1.2 on
  those estimates, by the late arrival at SS, is 60.4 ps, and 40.2 ps
  with the branches cut off.
* The tree builder's result of release 1.2 before ``flow/macro_clock.tcl``
  ran was not saved, so the load of each net before the move was inferred
  from the move report and the final trace.
* The 2.8 ps growth of the early tail and the ``u_mem_array`` and
  ``u_inflight`` wire rise were not traced to single nets or cells.
* The part of each shared scan link net that the link takes was not
  measured on the routed wire.
* The proposed fix was not built. It was tried as an edit on placement
  estimates alone (section 4), with the buffers overlapping placed cells.
