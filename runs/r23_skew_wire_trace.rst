.. ===========================================================================
.. r23_skew_wire_trace.rst : clock skew and wire length of release 1.3 traced
.. ===========================================================================

===========================================================
Run r23: clock skew and wire length of release 1.3 traced
===========================================================

Release 1.2 signed off with a clock skew of 64.1 ps and 645,029 um of
routed wire (run r17), release 1.3 with 74.6 ps and 650,189 um (run r20).
This record compares the two layouts in the way of record
r18_skew_wire_trace. In short: the whole tree of release 1.3 is about 30
ps later, its late end is set by scan lockup latches on deep gated
branches rather than by the macro clock gates, and its early end moved
less than the rest. The wire grew by 0.8%, most of it in slew and load
buffering.

1 What was run
==============

Run r23 rebuilt release 1.2's layout with ``make finish ROUTER_THREADS=8``
from a clean clone of commit ``f2ab4c2`` (5 min 49 s). Its final figures
are those of r17: 53,065 cells, 9,478.1 um2, +141.0 ps setup at SS and
+6.5 ps hold at FF in the flow's final report, 645,029 um of wire, and the
sign-off skew figures of the table below (64.1 ps func at SS, from
``u_issue.flush_cmd_conn[1][8]`` at 273.5 ps to ``scan_lockup_1`` at
337.6 ps). The sign-off timing of that checkout then ran on it with
``signoff run signoff/ccc.toml --only clocks -j 4``; the trace reads the
``sta.tsv`` of each mode and corner that this run wrote. Release 1.3 was
read from the build and sign-off output of run r21, whose figures equal
r20's (record r20_release, section 8).

``make skew-trace`` then ran with ``SKEW_TRACE_RUNS`` naming the two
builds and sign-off outputs, at four router threads. It is the target of
record r18_skew_wire_trace: four traces of each final database (extracted
parasitics, placement estimates, macro clock branches cut, macro gates
behind buffers of their own), the join with the sign-off latencies, and
the wire split of each final DEF by net class.

2 Clock skew
============

The sign-off figure is the largest spread of register clock latencies
over every mode and corner.

=====  ===========  =======  ================================  ================================
Run    Mode         Skew SS  Earliest register                 Latest register
=====  ===========  =======  ================================  ================================
r17    func, mbist  64.1     ``u_issue.flush_cmd_conn[1][8]``  ``scan_lockup_1`` 337.6 ps
                             273.5 ps
r17    shift        64.0     the same                          the same
r20    func, mbist  71.3     ``u_mode.count[1]`` 296.7 ps      ``scan_lockup_0`` 368.0 ps
r20    shift,       74.6     the same                          ``scan_lockup_2``
       capture
=====  ===========  =======  ================================  ================================

The trace splits the func spread at SS about the median register latency:

.. code-block:: text

   run     median    early     late  late off (macro branches' delay taken off)
   r17      295.2     21.7     42.4      19.1
   r20      328.3     31.7     39.6      39.6

The causes, in the order of their size:

- The whole tree is later. The median register latency rose by 33.1 ps,
  and the tree builder's own figure by 28.4 ps at its earliest register
  (``CTS-0901``: 293.7 to 326.9 ps in r17, 322.1 to 358.3 ps in r20; its
  skew 33.2 and 36.2 ps). The first tree net below the root drives 10
  buffers over 213.6 um in release 1.3 against 6 over 58.2 um in release
  1.2: at the target density of 0.55 (specification, section 14.8) the
  registers spread over more of the core, and every path in the tree is
  longer. The early tail grew from 21.7 to 31.7 ps because the earliest
  registers, on the free tree near the root, gained 23.2 ps, less than
  the median.
- The late end is set by scan lockup latches on deep gated branches. In
  func and mbist the latest register is ``scan_lockup_0``, the lockup of a
  link from ``u_fpdu.c1_end[8]`` (``clk``) to an APB register. It hangs on
  the branch of ``u_fpdu.u_c1_gate``, which the tree reaches through two
  buffers of fanout 1 (``clkbuf_3_4__f_clk``, ``clkbuf_leaf_27_clk``,
  67.7 ps from the output of ``clkbuf_leaf_5_clk`` to the gate's clock
  input),
  and whose own subtree root drives 213.1 um. That branch spans 331.3 to
  368.0 ps in r20 (294.7 to 299.0 ps in r17, where it held no lockup). In
  release 1.2 the latest register was also a lockup latch, but the macro
  clock gates had put it there (record r18_skew_wire_trace).
- The macro clock gates no longer set the late end. Taking the macro
  branches' delay off leaves the late tail of r20 unchanged (39.6 ps),
  where in r17 it fell from 42.4 to 19.1 ps. Their delay now falls on
  branches inside the spread (the STag data gates +40.7 ps, ``u_stag.
  u_fill_gate`` +29.6 ps).

The latest register other than a lockup latch is on
``u_result.g_entry[*].u_gate`` in both layouts: ``g_entry[4].entry_q[13]``
at 361.1 ps in r20 (``g_entry[3].entry_q[8]`` at 334.1 ps in r17), a
spread of 64.4 ps from the earliest (60.6 ps in r17). The
lockup latches thus add 6.9 ps to the func figure of release 1.3 and 3.5
ps to that of release 1.2; in shift and capture ``scan_lockup_2`` adds
3.3 ps more. Over the timed register pairs (57,312 in r17, 57,185 in r20)
the largest skew in size fell from 53.9 to 52.8 ps, so the rise of the
figure is not a rise of the skew that any timed path sees.

The trace of the latest register of release 1.3, as printed:

.. code-block:: text

   r20: scan_lockup_0/CLK, sign-off 368.0 ps, trace SS late 369.5 ps, level 9
       clkbuf_0_clk           BUFx12_ASAP7_75t_L   in    7.8 out   39.1 fanout   1 wire  147.9 um
       clkbuf_1_0__f_clk      BUFx12_ASAP7_75t_L   in   57.0 out  109.8 fanout  10 wire  213.6 um
       clkbuf_leaf_5_clk      BUFx12_ASAP7_75t_L   in  119.5 out  169.7 fanout   9 wire  121.6 um
       clkbuf_3_4__f_clk      BUFx4_ASAP7_75t_L    in  175.6 out  212.0 fanout   1 wire    0.3 um
       clkbuf_leaf_27_clk     BUFx12_ASAP7_75t_L   in  212.2 out  237.1 fanout   1 wire    1.0 um
       u_fpdu.u_c1_gate.u_icg ICGx1_ASAP7_75t_L    in  237.4 out  257.9 fanout   1 wire    1.3 um
       clkbuf_0__15760_       BUFx12_ASAP7_75t_L   in  258.1 out  300.7 fanout   8 wire  213.1 um
       clkbuf_leaf_0__15760_  BUFx8_ASAP7_75t_L    in  317.4 out  366.5 fanout  11 wire   46.8 um

3 Wire length
=============

The routed wire grew by 5,160 um (0.8%). ``scripts/wire_split.py`` splits
it by net class as below (the rows that moved by more than 1,000 um).

.. code-block:: text

   Net class                  r17 um     r20 um   change um
   slew and load              68,544     80,595     +12,051
   setup repair               72,571     74,604      +2,033
   scan_en tree               12,463     13,528      +1,065
   port buffer                17,582     15,909      -1,673
   signal with a scan link   155,101    145,958      -9,143
   all signal nets           645,029    650,189      +5,160

Slew and load buffering took most of the rise: its nets are 12,051 um
longer although there are 67 fewer, since the cells lie further apart at
the lower density. The nets that also carry a scan link are 9,143 um
shorter, because the scan order of release 1.3 (specification, section
11.2) gives 146 fewer such nets. M2 to M5 carry 11,300 um more and M6
and M7 6,100 um less.

4 What was not done
===================

- No change was made from this trace. Sign-off sets no limit on the
  clock skew figure itself; the port skew (31.5 ps in func at SS, limit
  50 ps; 33.4 ps in shift, limit 500 ps) and the clock slew (27.8 ps,
  limit 60 ps) pass, and no timed
  pair sees more than 52.8 ps. Moving the lockup latches to shallower
  leaves, or a tree built for the gated branches' extra depth, were not
  tried.
- The sign-off timing run on the rebuilt release 1.2 was used for its
  latencies only; its verdict was not read into this record.
