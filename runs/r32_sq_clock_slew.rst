.. ===========================================================================
.. r32_sq_clock_slew.rst : clock slew of ccc_sq at its lockup latch
.. ===========================================================================

=======================================
Run r32: clock slew of the square level
=======================================

Sign-off gives the square level a clock slew of 43.4 ps at TT, at the
clock pin of the scan lockup latch ``scan_lockup_1``, where release 1.3's
``ccc`` has 27.8 ps at its latch of the same name (run r30). Run r32 traced
that pin back to the clock port with the router, to find what drives it
and how much margin it leaves. Nothing in the design or the flow was
changed.

1 What was run
==============

``make clock-slew`` ran on the released database of ``ccc_sq``, whose
final DEF is byte for byte the one signed off in run r30, and on the
``ccc`` layout of run r30, whose final DEF equals release 1.3's. Both ran
at four router threads, as below.

.. code-block:: text

   make clock-slew LEVEL=ccc_sq SLEW_BUILD=<release build of ccc_sq> SLEW_PINS=scan_lockup_1/CLK
   make clock-slew LEVEL=ccc SLEW_BUILD=<build of ccc in run r30> SLEW_PINS=scan_lockup_1/CLK

The script reads the TT libraries, the final database, the flow's
extracted SPEF and the functional constraints with propagated clocks. It
takes the larger of the rise and fall slew at each clock pin, and it walks
from each traced pin to the clock port net by net. ``make clock-slew-bad``
failed as it must on a pin that is not a clock pin.

2 What drives the slew
======================

``scan_lockup_1`` is the lockup latch (``DLLx2``) on the scan link from
``u_apb_bridge.write_data[16]``, clocked by ``pclk``, to
``u_inflight.g_entry[4].desc_q[0]``, clocked by ``clk``. The latch takes
its launching flop's clock, so it sits on the bridge's gated branch behind
the APB clock mux and the bridge's request gate. Its clock path on the
square level is given below, from the latch to the port, with the slew at
each driver's output.

=====================  =================================  ============  ======  =======  =========
Net                    Driver                             Cell          Loads   Wire um  Slew ps
=====================  =================================  ============  ======  =======  =========
clknet_leaf_0__15707_  clkbuf_leaf_0__15707_              BUFx4         10      71.9     37.2
clknet_0__15707_       clkbuf_0__15707_                   BUFx12        4       23.1     10.3
_15707_                u_apb_bridge.u_request_gate.u_icg  ICGx1         1       1.5      15.4
clknet_leaf_1__15846_  clkbuf_leaf_1__15846_              BUFx4         1       8.4      14.1
_15846_                u_apb_clock_mux.u_mux              AO22x2 SLVT   2       59.9     39.5
clknet_0_pclk          clkbuf_0_pclk                      BUFx12        1       1.3      7.7
pclk                   port                                             1       3.2
=====================  =================================  ============  ======  =======  =========

The slew is made on the latch's own clock net, not on the gated branch
above it, whose gate and trunk buffer put out 15.4 and 10.3 ps. The leaf
buffer is a BUFx4 at 77.8, 175.5 um that drives nine bridge flops within
14 um of it by the north edge, and the latch. The scan order places each
lockup latch midway between its two flops, so this one stands at 66.2,
121.8 um, 54 um south of its launching flop and of the leaf buffer, at the
far end of the leaf's 71.9 um of wire. The latch's pin reads 41.0 ps
against 37.2 ps at the buffer and 38.0 ps at the worst bridge flop.

On ``ccc`` the latch of that name links ``u_apb_bridge.write_data[15]``
to ``u_fpdu.c1_markers_inside[8]``. Its leaf buffer is a BUFx8 with 23
loads on 59.4 um of wire, and the latch stands 37.5 um south of it, at
28.4 ps. The rise on the square level thus comes from a leaf buffer of
half the drive with the latch about 16 um farther from it.

3 Margin
========

Sign-off holds the clock pins to 60 ps of slew at TT for this kit
(``signoff help timing``), and its clock check passed in every mode on
both levels with no pin over (run r30). The margins are as follows.

=========================================  ========  ========
Figure                                     ccc       ccc_sq
=========================================  ========  ========
Sign-off clock slew at TT (run r30)        27.8 ps   43.4 ps
Router at ``scan_lockup_1/CLK`` (run r32)  28.4 ps   41.0 ps
Limit                                      60 ps     60 ps
Margin at sign-off's figure                32.2 ps   16.6 ps
=========================================  ========  ========

The router reads 2.4 ps less than sign-off on the square level and 0.6 ps
more on ``ccc``. Sign-off extracts its own parasitics, and the difference
was not traced.

4 Other clock pins
==================

The trace also gives the worst clock pin of each kind, as below.

===========  ======  ======  ========  =====================================================
Kind         Level   Pins    Worst ps  Pin
===========  ======  ======  ========  =====================================================
Flops        ccc_sq  14,763  38.0      ``u_apb_bridge.write_data[16]$_DFF_P_/CLK``
Flops        ccc     14,777  27.7      ``u_apb_bridge.write_data[28]$_DFF_P_/CLK``
Latches      ccc_sq  4       41.0      ``scan_lockup_1/CLK``
Latches      ccc     5       28.4      ``scan_lockup_1/CLK``
Clock gates  ccc_sq  159     53.5      ``u_mem_array.u_ctx_tag2.u_macro_gate.u_icg/CLK``
Clock gates  ccc     159     66.8      ``u_mem_array.u_stag_data1.u_macro_gate.u_icg/CLK``
Macros       ccc_sq  18      43.4      ``u_mem_array.u_ctx_data5.g_macro.u_sram.u_macro/clk``
Macros       ccc     18      42.8      ``u_mem_array.u_ctx_data6.g_macro.u_sram.u_macro/clk``
===========  ======  ======  ========  =====================================================

The highest slews are at the clock pins of the macro clock gates, each of
which the flow hangs on the tree net that gives its macro the clock
advance, up to 80 um away. On the square level the gate of ``u_ctx_tag2``
takes ``clknet_4_0__f_clk``, driven by a BUFx4 with three loads on 77.9
um of wire. On ``ccc`` the gate of ``u_stag_data1`` takes
``clknet_3_3__f_clk``, driven by a BUFx12 with ten loads on 160.7 um, and
reads 66.8 ps, above 60 ps.

5 Failed or unchecked
=====================

- The router's figures rest on the flow's SPEF. Sign-off's own parasitics
  were not read, and the 2.4 ps between the two figures at the latch was
  not traced.
- Sign-off's clock slew figure names a lockup latch on both levels. The
  clock gates' clock pins reach 53.5 ps on the square level and 66.8 ps on
  ``ccc`` in the router's trace, and whether sign-off's clock-pin limit
  covers them was not examined. Sign-off's electrical check, which holds
  every pin to the Liberty slew limits, passed on both levels (run r30).
  Nothing was changed in either layout.
- Only TT was traced.
