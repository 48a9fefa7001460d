.. ===========================================================================
.. r07_grid.rst : supply grid and bump feed after run r06
.. ===========================================================================

======================================
Run r07: supply grid and bump feed
======================================

Run r06 failed the static drop on both rails. The drop was read from the
solver's segment currents and by setting one layer's resistance to zero at
a time.

Cause
=====

Each bump was fed at one 1.6 um square of one M9 strap, so the whole bump
current ran along that strap to the next M8 crossing of its net. At one
ground bump, 19.4 mA ran about 9.5 um up M9, and more than half of the
66 mV drop lay there. A bump is a pad of 16 to 25 um. Modelled as a 16 um
pad, the r06 layout reads 2.60% on VDD and 2.89% on VSS. The rest lies in
spreading through the metals, since a pad covered only one strap of its net
on M8 and on M9.

The drop on the r06 layout with the pad model, with one layer's resistance
set to zero at a time, is listed below.

=====================  ==========  ==========
Layer set to zero      VDD drop    VSS drop
=====================  ==========  ==========
none                   2.60%       2.89%
M5                     1.41%       1.97%
M6                     1.18%       1.94%
M7                     1.74%       2.05%
M8                     1.27%       1.65%
M9                     1.87%       1.77%
one of V4 to V8        2.45-2.57%  2.63-2.87%
=====================  ==========  ==========

Fix
===

The M8 and M9 straps are 2 um wide, the widest the deck allows, at 6.25 um
per net with 1.125 um between the nets. M8 and M9 carry no signals, so
routing loses nothing. ``scripts/bump_sources.py`` feeds each bump over a
16 um pad, at points 2 um apart on every strap of its net under the pad.
The bump array is unchanged.

Figures
=======

The layout was built from the tree of commit ``d4505ea`` with the new grid,
next to a build of the same tree with the old grid. Sign-off ran power, ir,
grid, macros, routing and drc on the new layout, all of which passed. The
figures are listed below.

===============================  ============  ============
Figure                           Old grid      New grid
===============================  ============  ============
Static drop VDD                  4.80% (r06)   1.43%
Static drop VSS                  9.44% (r06)   1.57%
Detailed-route violations        0             0
SS setup WNS (flow)              +106.4 ps     +106.2 ps
FF hold WNS (flow)               +2.8 ps       +3.5 ps
Power (workload)                 115.1 mW      115.1 mW
===============================  ============  ============

The worst points are now the top-row macros, about 10 mV against 5 mV in
the cells beside them, in the connection from the macros' M4 pins to M5.
The figures rest on typical-only SRAM views and the specification's macro
powers, so they are estimates. DRC ran on 76 of the 378 windows, as
sign-off samples them. LVS and timing sign-off were not run on this
layout, and a whole sign-off of the new grid is the next run.
