.. ===========================================================================
.. r34_m14_floorplan.rst : macro plans of ccc_m14 compared
.. ===========================================================================

=============================================
Run r34: macro plans of the memory derivative
=============================================

``ccc_m14`` takes release 1.5's function with the context data of each
way in one ``fakeram_256x128`` (16.72 x 84 um), into ``ccc``'s outline
(261.36 x 130.68 um, core 257.04 x 126.36 um) with ``ccc``'s pins and M9
straps. The first synthesis gave 45,515 cells and 14,736 registers
(7,623.3 um2 of cells, 10,533.6 um2 of macros, 55.9% starting
utilization), against 45,962 cells and 14,808 registers of release 1.5's
patched RTL for ``ccc``: the four collars that go take 72 registers and
their muxes and compares. ``INFLIGHT_DEPTH`` stays at the released 32.

An 84 um macro is two thirds of the core's height, so ``ccc``'s two rows
do not carry over. The north pins (scan, test, resets, clocks and APB) end
at 85.2 um, and the 14 macros with their pin channels need about 166 um of
the 172 um east of them, so every plan that puts them under the north edge
fills that stretch. Four plans were placed and routed with the release 1.3
flow at 1.0 ns (scan, clock gates, OCV, 35 ps of uncertainty at SS), each
in its own build folder.

1 Plans
=======

Every macro's pins lie on one long side. A column is one tall macro or two
42 um macros stacked, and two columns face each other across a pin channel
(10 um for the context data and the STag data, 8 um for the tags). Columns
back to back stand 0.54 um apart, and stacked macros 0.96 um. Flipped
macros (MX, R180) have their enable, address and clock pins at the south
end, toward the logic, and their read data at the north end; every
macro's M4 pins lie on the M4 tracks, which ``make check-floorplan``
checks. Each macro clock gate stands beside its macro's clock pin and
takes its clock from a buffer of its own beside it. The plans are chosen
by ``MACRO_PLAN`` in ``flow/levels/ccc_m14/settings.tcl``.

=======================  ====================================================
Plan                     Arrangement
=======================  ====================================================
north_block              one block under the north edge from 87.2 um: the
                         STag data way 1 column facing west onto the open
                         logic, STag tags and way 0 data, the context ways
                         0 and 1, their four tags stacked between them, the
                         ways 2 and 3 against the east strip; flipped
north_block_ctx_west     the same block with the context ways and tags at
                         its west end, then the STag data pair, and the
                         STag tags facing a 6.33 um east strip that also
                         carries the result pins above the block; flipped
south_row                the context ways and tags along the south edge
                         under the AXI4 pins from 22.2 um, upright (enables
                         north), and the STag macros in one row under the
                         north edge at its east end, flipped
north_block_read_down    north_block_ctx_west's block upright: read data
                         toward the logic, enables and clocks at the north
                         edge (the orientation that the design review's
                         finding M2 rejects), for comparison
=======================  ====================================================

2 First routes
==============

The first routes (commits 2563d46 to afd4816) put columns back to back
and stacked macros edge to edge. Every plan then left router faults at
the shared edges, 23 in the north plans and 17 in south_row, all M1 to M4
spacing between the two macros' pins and obstructions, such as::

   Violations left: 15 Metal Spacing on M4, 2 Corner Spacing on M4, 2 Metal Spacing on M1, ...
     4 at ( 155.40 44.52 ) - ( 155.41 86.52 ): pins or wires hemmed in by obstructions or supply wires

The gaps of section 1 cured them in every plan. The first routes still
showed the trend. The north block with the context ways first routed at
+32.8 ps with 7 overflowing gcell edges and 667,419 um of wire, the same
block upright at +71.2 ps with 28 edges, and south_row at +41.0 ps with 7
edges and 704,461 um.

3 Results
=========

``make plan-study`` (commit 0b39dda, each plan to ``6_final`` with 3
router threads) gave the table below. Macro paths are the worst at SS in
function by pin group (``make check-macro-slack``), and the AXI4 and
other port paths come from ``make port-timing``, both on the extracted
parasitics of the finished layout. Overflow counts the gcell edges over
the router's adjusted capacity after the routing stage's repair, as in
record r28. The SRAM views are typical only, so the macro paths are
estimates.

.. code-block:: text

   =============================== ============ ==================== ======================== =====================
   Figure                          north_block  north_block_ctx_west south_row                north_block_read_down
   =============================== ============ ==================== ======================== =====================
   macro orientations              8 MX, 6 R180 6 MX, 8 R180         3 MX, 4 MY, 4 R0, 3 R180 6 MY, 8 R0
   narrowest pin channel (um)      8.00         6.33                 8.00                     8.00
   placed setup, SS (ps)           -85.5        -38.5                +3.8                     -141.6
   setup after the tree, SS (ps)   +21.4        +36.8                +9.7                     +24.0
   routed setup, SS (ps)           +0.7         +61.1                +14.8                    +49.0
   routed hold, FF (ps)            +5.4         +5.4                 +5.4                     +5.3
   macro enables, ce_in (ps)       +133.9       +167.3               +156.6                   +181.7
   macro write enables, we_in (ps) +167.6       +214.8               +153.5                   +209.5
   macro clock gate enables (ps)   +105.7       +140.3               +115.8                   +122.7
   macro addresses, addr_in (ps)   +400.3       +416.9               +482.6                   +343.8
   macro write data, wd_in (ps)    +516.7       +483.9               +265.4                   +453.9
   macro read data, rd_out (ps)    +105.7       +140.3               +115.8                   +125.3
   AXI4 inputs, setup (ps)         +61.3        +82.6                +44.0                    +66.4
   AXI4 outputs, setup (ps)        +76.2        +79.0                +35.3                    +64.8
   overflow (gcell edges)          18           1                    8                        2
   router faults left              0            0                    0                        0
   routed wire (um)                687,699      662,023              714,208                  700,701
   =============================== ============ ==================== ======================== =====================

The narrowest channel of north_block_ctx_west is its east strip, which
the floorplan check holds to at least 4 um. The placements are shown in
``ccc_m14_floorplan_study.png`` in the table's order, left to right and
top to bottom (cells grey, macros green, pins red and yellow).

4 Choice
========

north_block with the STag macros first placed at -85.5 ps. Its worst
paths were the context data read into the syndrome registers
(``u_ctx_data.r_syndrome0``), whose macros then stood at the east end,
away from the descriptor and issue logic west of them, and it routed with
18 overflowing edges. south_row is ``ccc``'s
plan with tall macros. Its ways stand between the AXI4 write pins and the
logic, as finding M3 foresaw, and it has the worst AXI4 paths (+44.0 and
+35.3 ps), the most wire and 8 overflowing edges. The upright block reads
its data nearest the logic. It placed at -141.6 ps and routed 12 ps worse
than the same block flipped; its enables came out better and its
addresses and read data worse, so at this size neither orientation is
held back by its macro pins, and the flipped block keeps the orientation
that finding M2 asks for.

north_block_ctx_west keeps the context ways next to the descriptor input
and the issue stage, with each way's tags between the two data pairs, so
that the tag compare reaches all four data enables from the middle
channel. It routed at +61.1 ps with one overflowing edge and the least
wire, and every macro pin group clears the 60 ps margin by 80 ps or more.
The south edge stays open onto the logic, and the AXI4 paths route at
+82.6 and +79.0 ps. It is the level's plan, and record r35 closes it.

5 Not checked here
==================

The study layouts were not signed off. Hold is the flow's figure at FF,
and overflow and wire are the router's. The first routes were judged on
estimated parasitics, without ``6_final``. The macro slacks rest on the
typical-only SRAM views.
