.. ===========================================================================
.. bist_note.rst : memory BIST programming note for the test team
.. ===========================================================================

===================================
Samaipata-CCC BIST programming note
===================================

1 Test
======

``ccc`` holds 18 single-port SRAM macros, each behind a BIST collar. Four
March C- controllers test them in four groups, all groups at once, at the
functional clock, 1.0 GHz in release 1.3 (850 MHz in releases 1.0 to
1.2). A start can come from APB or from the test
pins. The derivative ``ccc_m14`` of release 1.6 holds 14 macros in the
same four groups (section 8). The ports and registers named here are specified in the
*Samaipata-CCC interface specification*, sections 2.5 and 5.

A start first stops the admission of descriptors, lets the block drain,
and flushes the whole cache, which writes every dirty context back over
AXI and waits for the last write response. March C- then runs on the
started groups, and afterwards the tags of both caches are invalidated
before admission resumes. The cache is therefore empty after a test, and
traffic restarts with misses.

2 Start over APB
================

BIST runs in function mode, with ``test_mode`` and ``scan_en`` at 0 and
``clk`` at its functional rate, 1.0 GHz in release 1.3. The registers used are listed below.

==========  ===============  ==================================================
Offset      Register         Use
==========  ===============  ==================================================
``0x004``   ``STATUS``       bit 3 ``BIST_BUSY``, bit 0 ``READY``
``0x040``   ``BIST_CTRL``    bits 3:0 start groups 0 to 3 (write 1)
``0x044``   ``BIST_STATUS``  bits 3:0 done per group, bits 7:4 busy per group
``0x048``   ``BIST_FAIL``    bits 17:0 fail per macro
==========  ===============  ==================================================

The sequence is as follows.

1. Write ``0x0000000F`` to ``BIST_CTRL`` to start every group, or set only
   the bits of the groups to be tested.
2. Poll ``STATUS`` until ``BIST_BUSY`` reads 0.
3. Read ``BIST_STATUS``. Each started group must show its done bit.
4. Read ``BIST_FAIL``. The test passed if it reads 0.
5. Poll ``STATUS`` until ``READY`` reads 1, which follows the
   invalidation of the tags. Traffic can then resume.

The done and fail bits of a started group read 0 from the start until its
March C- ends, and then keep their values until the next start of that
group.

3 Start from the test pins
==========================

The tester can run BIST without APB, as follows.

1. Hold ``test_mode``, ``scan_en``, ``desc_valid``, ``m_axi_awready``,
   ``m_axi_wready``, ``m_axi_bvalid``, ``m_axi_arready`` and
   ``m_axi_rvalid`` at 0, and run ``clk`` at 1.0 GHz.
2. With ``test_bist_start`` low, hold ``rst_n`` low across at least three
   rising edges of the running ``clk``, then wait at least
   300 cycles for the tag invalidation after reset. The cache then holds no
   dirty line, so the flush writes nothing and no AXI slave is needed.
3. Raise ``test_bist_start`` and keep it high for at least 4 cycles. Its
   rising edge is synchronized to ``clk`` and starts all four groups, as a
   write of ``0xF`` to ``BIST_CTRL`` does. A pin that is already high when
   ``rst_n`` is released must go low before it can start a test.
4. Wait for ``test_bist_done`` to rise, within 40,000 cycles. It is low
   before the first start and from each start until every started group is
   done. A core reset clears ``test_bist_done`` and ``test_bist_fail`` with
   ``BIST_STATUS`` and ``BIST_FAIL``.
5. Read ``test_bist_fail``, the OR of ``BIST_FAIL``. The test passed if it
   is 0. The failing macros can then be read from ``BIST_FAIL`` over APB.

4 Run time
==========

One March C- pass makes 2 x 10 x 256 = 5,120 operations on each macro,
ten per word for each of the solid and the checkerboard background, and
takes 5,126 cycles of ``clk`` with its start and the return of the
collars to function. The flush ahead of it visits all 256 sets even when
the cache is clean. The cycles from start to done are listed below.

==================================  ===============  ============  ============
Case                                Cycles           At 850 MHz    At 1.0 GHz
==================================  ===============  ============  ============
Clean cache                         about 6,200      7.3 us        6.2 us
Testbench ``mbist`` run, seed 1,    6,592            7.76 us
at 850 MHz (run r17)
Testbench ``mbist`` run, seed 1,    6,664                          6.66 us
at 1.0 GHz (run r20)
All 1,024 lines dirty               about 15,500     18.2 us       15.5 us
Limit                               40,000           47.1 us       40.0 us
==================================  ===============  ============  ============

The testbench's run gives more cycles at 1.0 GHz than at 850 MHz. Its APB
accesses run on the 100 MHz ``pclk``, so the traffic ahead of the start,
and with it the dirty lines that the flush writes back, differ with the
``clk`` period: in the simulator the RTL of releases 1.2 and 1.3 both give
6,590 cycles at 850 MHz and 6,668 at 1.0 GHz (run r22). March C- itself
always takes 5,126 cycles.

A dirty line adds about 10 cycles when the AXI slave answers within 20
cycles, and the limit holds under that condition. The tag invalidation
after done takes another 256 cycles before ``READY`` rises.

5 Fail map
==========

Each bit of ``BIST_FAIL`` belongs to one macro, as listed below. The
instance names are those of the netlist, each under
``u_mem_array.NAME.g_macro.u_sram.u_macro``.

=======  =====  ====================================  ================
Bit      Group  Macro                                 Instance
=======  =====  ====================================  ================
0 to 3   0      context tags, ways 0 to 3             ``u_ctx_tag0``
                                                      to ``3``
4, 5     1      context data way 0, TCP/MPA and DDP   ``u_ctx_data0``,
                                                      ``1``
6, 7     1      context data way 1, TCP/MPA and DDP   ``u_ctx_data2``,
                                                      ``3``
8, 9     2      context data way 2, TCP/MPA and DDP   ``u_ctx_data4``,
                                                      ``5``
10, 11   2      context data way 3, TCP/MPA and DDP   ``u_ctx_data6``,
                                                      ``7``
12, 13   3      STag tags, ways 0 and 1               ``u_stag_tag0``,
                                                      ``1``
14, 15   3      STag data way 0, words A and B        ``u_stag_data0``,
                                                      ``1``
16, 17   3      STag data way 1, words A and B        ``u_stag_data2``,
                                                      ``3``
=======  =====  ====================================  ================

A set bit means that the collar of that macro read at least one bit that
differed from the expected value during March C-. The bit is sticky until
the group's next start, and it names the macro only, not the address or
the bit. The block has no spare rows or columns. A macro that fails must
be taken as a defect of the part, although software can take a failing
context or STag way out of use with ``WAY_DISABLE``, keeping at least one
way of each cache enabled.

6 Coverage
==========

March C- with solid and checkerboard backgrounds detects cells stuck at 0
or 1, transition faults, address decoder faults in which an address
reaches no word, several words or the wrong word, and coupling faults
between two cells that are not linked to another fault. The checkerboard
background also sets neighbouring bits of a word to opposite values.
Every address of every macro is tested, and the collar compares every
read bit, so a fault on the read data between the macro and its collar
also shows as a fail of that macro.

The test does not detect data retention faults, because it has no pause,
linked coupling faults, pattern-sensitive faults that need more than two
cells, or faults that appear only at another voltage or temperature. It
reaches the macros through the BIST side of each collar's input mux, so the
functional side of that mux is not tested. In the testbench only stuck
cells were injected, one type of macro at a time, so the detection of the
other fault types rests on the algorithm, and a swap of ``BIST_FAIL`` bits
between two macros of one type and group would not have been seen there.

7 Power and supply drop
=======================

The power and static drop of one instance while all four groups run
together are listed below, at the typical corner. They come from the
testbench's ``mbist`` run on the routed netlist, counted over the 5,126
cycles of March C- after a start by ``test_bist_start``, and include the
specification's macro figures (63.0 mW for all 18 macros), which sign-off
adds to the macro views' own power.

==========================  ==================  ==================  ====================  ====================
Figure                      Release 1.1, r15    Release 1.2, r17    Release 1.3, r20,     Release 1.4,
                                                                    1.0 GHz               ``ccc_sq``, r30
==========================  ==================  ==================  ====================  ====================
Power (power_mw)            115.5 mW            114.0 mW            122.51 mW             122.62 mW
Macros (macro_power_mw)     107.1 mW            107.2 mW            114.51 mW             114.56 mW
Standard cells              8.5 mW              6.8 mW              7.99 mW               8.07 mW
Static drop on ``VDD``      1.43%               1.42%               1.54%                 1.10%
Static drop on ``VSS``      1.57%               1.56%               1.69%                 1.32%
==========================  ==================  ==================  ====================  ====================

The square level ``ccc_sq`` runs the same BIST with the same cycle count,
and its figures come from ``make signoff-mbist-power LEVEL=ccc_sq`` on the
layout of run r30. Its smaller die lies closer to the bumps, so the drop
is lower.

The release 1.3 figures come from ``make signoff-mbist-power`` on the
layout of run r20, whose March C- window is placed from the bench's cycle
count at 1.0 ns.

The release 1.2 figures come from ``make signoff-mbist-power`` on the
layout of run r17. Its macro clock gates open in every cycle that a
macro is accessed, and March C- accesses every macro of a started group in
every cycle, so the macro power in BIST is within 0.1 mW of release 1.1's, while the
cells take less (the same-connection flags of the in-flight table no
longer clock). At the workload release 1.2 takes far less than in BIST
(specification, section 12.4), so BIST is the mode of highest power.

Both rails stay within the limit of 2.5% of the supply, so the test
program can start all four groups at once, from APB or from the pin.
Should a later layout exceed it, the groups can be started one at a time
by writing a single bit of ``BIST_CTRL`` (the pin always starts all four).
Each such start repeats the flush, and the testbench's ``mbist`` run took
between 6,973 and 7,329 cycles a group with APB polling, about 28,350
cycles for all four against 6,592 for one start from the pin, which is
still within the limit of 40,000 cycles for a clean cache.

8 Memory derivative ccc_m14
===========================

``ccc_m14`` holds 14 macros. Each context way keeps its data in one
``fakeram_256x128``, and the tags and the STag macros are those of
``ccc``. The four groups keep their members, so the sequences of sections
2 and 3 run unchanged on the derivative: all groups started over APB, one
group started over APB, and all groups started from ``test_bist_start``.
March C- time follows the number of words, so each start takes the cycles
of section 4.

The fail map of the derivative is listed below. The instance names are
those of the netlist, as in section 5.

=======  =====  ====================================  ================
Bit      Group  Macro                                 Instance
=======  =====  ====================================  ================
0 to 3   0      context tags, ways 0 to 3             ``u_ctx_tag0``
                                                      to ``3``
4        1      context data way 0                    ``u_ctx_data0``
5        1      none, reads 0
6        1      context data way 1                    ``u_ctx_data1``
7        1      none, reads 0
8        2      context data way 2                    ``u_ctx_data2``
9        2      none, reads 0
10       2      context data way 3                    ``u_ctx_data3``
11       2      none, reads 0
12, 13   3      STag tags, ways 0 and 1               ``u_stag_tag0``,
                                                      ``1``
14, 15   3      STag data way 0, words A and B        ``u_stag_data0``,
                                                      ``1``
16, 17   3      STag data way 1, words A and B        ``u_stag_data2``,
                                                      ``3``
=======  =====  ====================================  ================

A test program for ``ccc`` reads the derivative's fail bits correctly if
it takes a fail on bit 4, 6, 8 or 10 as a fail of the whole context way.
Note that ``u_ctx_data1`` to ``3`` are other macros than in ``ccc``, where
the index is twice the way plus the word.

On the derivative a stuck-at fault is placed in each of the 14 macros
alone, in 14 runs of the testbench with a model of the 256x128 macro for
the context data (``make bist-faults``). Each run starts each group alone
over APB, then every group over APB, then every group from the pin, and
the macro must show alone on its own bit with ``test_bist_fail`` high,
which also covers a swap of bits between two macros of one type and
group. All 14 runs pass, and the bad input, which expects way 1's macro
on bit 7, fails on bit 6 as it must (*Samaipata-CCC specification*,
section 15.7).

The derivative's BIST figures at 1.0 GHz are listed below. They come from
the sign-off bench's ``mbist`` run and from the power and drop check of
``signoff/ccc_m14_mbist_power.toml`` over March C- of all four groups
started from the pin, on the layout of run r37. The derivative's
``mbist`` run starts every group over APB before the pin, so the flush
ahead of the pin start writes back other lines than on ``ccc``. The macro
power is an estimate, as for ``ccc``.

====================================  ==================  ================
Figure                                ``ccc``, r20        ``ccc_m14``
====================================  ==================  ================
Cycles from the pin start to done     6,664               6,622
Power, all groups, TT                 122.51 mW           111.19 mW
Of it, macros                         114.51 mW           103.16 mW
Static drop, VDD and VSS              1.54%, 1.69%        1.97%, 1.30%
====================================  ==================  ================

The derivative draws less power in BIST than ``ccc``, since one 256x128
macro per way takes the place of two 256x64. Its VDD drop is higher, and
its worst point lies at the STag tag macro ``u_stag_tag1`` at the east
end of the macro block under the north edge (248.7, 107.4 um), where the
block leaves the supply grid the least room.
