.. ===========================================================================
.. r02_depth.rst : choice of the in-flight table depth
.. ===========================================================================

=========================================
Run r02: choice of the in-flight depth
=========================================

The specification estimates about 50,000 cells and allows an in-flight
table of 8 to 32 entries, so the depth was set from trial syntheses at SS
with the LVT libraries and the 18 macros as black boxes. The runs used the
RTL of the first core round, outside the flow.

The cell counts are listed below.

=====  ========  =========
Depth  Cells     Registers
=====  ========  =========
8      28,065    7,940
16     32,345    9,718
32     42,601    13,648
=====  ========  =========

Each entry costs about 650 cells. No legal depth reaches 50,000 cells, and
no logic was added to reach it, so the depth is 32, the legal depth
nearest the estimate. The flow's synthesis of the pipelined RTL at depth
32 (run r03) gave 44,777 cells.
