=====================================================================
r15_hold_trace : hold repair of release 1.0 traced to its causes
=====================================================================

1. Method
=========

Every pin behind a hold cell of the release 1.0 build (run r12) was timed
at FF (worst of the func and shift scenes) on the database before the
stage that added its cells: 4_1_tree.odb with placement estimates for the
tree stage, and 4_cts.odb after a scratch global route with global-route
estimates for the route stage. The same pins were timed on 6_final.odb
with placement estimates, global-route estimates and 6_final.spef, and
the SS scenes were timed as well. All figures come from
``make hold-trace HOLD_TRACE_BUILD=<copy of the r12 build>`` (run r15),
whose generated report ``reports/hold_trace.rst`` also holds the 30
sample paths (in each endpoint kind and stage, the three endpoints with
the most cells and two drawn with seed 1) and the table by macro clock
buffer. The 2,545 pins carry 3,878 cell-endpoint pairs, because a cell
ahead of a fanout is counted at every endpoint behind it. Deficit is the
repair target (10 ps) less the slack before repair.

2. Margin
=========

The following table gives the pre-repair FF slack of each repaired
endpoint. The last two columns count those with an SS hold slack below
10 ps and those launched from an input port.

=====  ============  =========  ======  ===========  ===========
stage  slack band    endpoints  cells   SS below 10  from a port
=====  ============  =========  ======  ===========  ===========
tree   below -10     465        730     261          245        
tree   -10 to 0      232        242     7            7          
tree   0 to 10       512        515     1            7          
tree   10 and above  402        414     1            13         
tree   untimed       2          2       -            -          
route  below -10     0          0       0            0          
route  -10 to 0      4          6       0            0          
route  0 to 10       207        326     1            9          
route  10 and above  1116       1643    0            86         
route  untimed       0          0       -            -          
=====  ============  =========  ======  ===========  ===========

At the tree stage 744 endpoints (929 cells) had a FF slack of 0 ps or
better and were repaired for the margin or for other reasons, and 232
(242 cells) sat between -10 and 0 ps. At the route stage only 211
endpoints had a slack below 10 ps, yet 1,327 endpoints carry route-stage
cells. Most route-stage cells therefore stand ahead of fanouts and delay
endpoints that had no deficit, at about 12 cells per endpoint that the
repair itself counted (147 in the route log).

3. Estimated against extracted
==============================

The table below gives the FF slack on 6_final.odb with the extracted
SPEF less the slack with each estimate, over the same endpoints.

========  ========  =========  ======  ======  ======  ======
kind      estimate  endpoints  mean    sigma   min     max   
========  ========  =========  ======  ======  ======  ======
scan      place     295        -1.3    4.5     -19.5   9.9   
scan      global    295        3.2     5.2     -11.2   19.1  
macro     place     620        0.0     3.6     -11.1   13.1  
macro     global    620        3.2     4.7     -10.7   17.3  
register  place     1630       0.4     3.4     -15.9   13.4  
register  global    1630       1.7     3.7     -10.0   17.3  
all       place     2545       0.1     3.6     -19.5   13.4  
all       global    2545       2.2     4.2     -11.2   19.1  
========  ========  =========  ======  ======  ======  ======

Placement estimates track the extracted slack within 0.1 ps on average
(sigma 3.6 ps). Global-route estimates are 2.2 ps pessimistic. The next
table compares global-route with placement estimates on 4_cts.odb for
the route-stage endpoints.

========  ========  =========  ======  ======  ======  ======
kind      quantity  endpoints  mean    sigma   min     max   
========  ========  =========  ======  ======  ======  ======
all       launch    1327       19.9    3.9     12.6    34.6  
all       capture   1327       25.3    4.6     14.4    39.6  
all       skew      1327       5.4     4.3     -8.3    19.3  
all       data      1327       0.1     1.9     -15.1   6.2   
all       slack     1327       -4.6    4.6     -24.7   5.5   
========  ========  =========  ======  ======  ======  ======

Global routing delays every clock pin by about 20 ps, the capture pins
5.4 ps more than the launch pins, while the data paths move by 0.1 ps.
The route-stage slack loss (4.6 ps mean) comes from the clock nets: the
tree was balanced with M5 wire RC, and its global routes are priced on
their own layers.

4. Macro inputs
===============

The macro clock pins arrive 10 to 33 ps after their launching registers
(the stag_data and stag_tag buffers are the latest). The macro hold is
55 ps (50 ps under the 1.10 check derate). The table gives the repair
events that an earlier macro clock would leave without a deficit.

=======  =========  ======
advance  endpoints  cells 
=======  =========  ======
10       266        390   
20       468        599   
30       658        854   
40       671        874   
50       687        906   
60       687        906   
=======  =========  ======

SS setup slack into the macros on 6_final with its SPEF: 18 macros, worst 230.4 ps at u_mem_array.u_ctx_tag1.g_macro.u_sram.u_macro/ce_in, median 271.6 ps

A 30 ps advance would save 854 of the 906 macro-input cells, and the SS
setup slack of 230 ps into the macros leaves room for it.

5. Registers, logic and scan links
==================================

The table below gives the shared clock levels, the mean levels below the
common point, the OCV pessimism on the non-common part, the mean deficit,
the pessimism as a share of the deficit where there is one, the
pessimism of the first level below the common point, and the events whose
deficit (and whose negative slack) it would cover.

========  =====  =====  ======  =====  =====  =======  =====  =====  ============  =============
kind      stage  ends   shared  below  OCV    deficit  share  level  vanish/cells  negative gone
========  =====  =====  ======  =====  =====  =======  =====  =====  ============  =============
register  tree   609    2.3     5.2    11.6   -0.7     278%   2.8    389/401       11           
register  route  947    2.2     5.2    13.2   -3.9     446%   3.3    879/1328      0            
scan      tree   111    3.1     4.1    9.7    1.9      205%   2.0    65/65         3            
scan      route  217    3.0     4.1    11.0   -3.5     309%   2.1    195/215       1            
macro     tree   619    2.6     5.1    11.3   14.1     65%    3.0    109/109       56           
macro     route  68     2.1     5.4    12.9   -5.0     -      3.7    68/192        0            
========  =====  =====  ======  =====  =====  =======  =====  =====  ============  =============

The common point is the second or third level of the tree for nearly
every path, so about five levels on each side carry 11 to 13 ps of OCV
pessimism, which exceeds the deficit. Note that the one-level figure
counts a level removed on both sides, which a tree of this depth cannot
give every pair.

The scan links by launch-to-capture skew follow. Every repaired link but
four crosses leaves, and 225 links with a skew above the lockup limit of
30 ps got hold cells. The lockup rule compares minimum latencies without
derates at the tree stage, and the check sees the derated FF skew, which
is larger.

============  ==========  =====  =====  =======
skew          leaves      ends   cells  deficit
============  ==========  =====  =====  =======
10 to 20      two leaves  1      1      -7.6   
20 to 30      same leaf   4      4      -0.7   
20 to 30      two leaves  98     100    -1.7   
30 and above  two leaves  225    251    -1.6   
============  ==========  =====  =====  =======

6. Not checked
==============

The hold repair also saw the SS scenes and the setup repair ahead of it,
which this trace does not replay. The one-level and clock-advance savings
are first-order estimates from derate ratios and were not rerun through
the repair. Two tree-stage endpoints (load_slew buffers) do not exist on
4_1_tree.odb and are listed as untimed.
