=====================================================================
r18_path_classes : release 1.2 timed at the 1.0 GHz clock
=====================================================================

1. What was run
===============

Release 1.2's own databases (run r17, design commit ``f2ab4c2``) were
timed with the main clock at 1.000 ns in func and mbist at SS, with the
sign-off derates (5% on cells and nets, 10% on the macros), the 35 ps
setup uncertainty and the committed constraints of release 1.3, whose
only change for this run is the period. ``scripts/path_classes.tcl``
writes the worst path of every setup endpoint under +60 ps, and
``scripts/path_classes.py`` sorts them into the classes below, the first
matching class taking the endpoint. The constraints are read again once
the parasitics stand, so that the port budgets count from the register
that sign-off takes as the mean (specification, section 14.8). Depth counts the cells between launch
and capture. Wire is the share of the data path's delay that lies between
a driver's output and the next input, as the timer splits it, so a slow
edge on a long net shows in the driving cell's delay, not here.

The three stages were read as follows.

==========  ============================  ====================================
Stage       Database                      Parasitics and clocks
==========  ============================  ====================================
placed      ``3_place.odb``               placement estimate, ideal clocks
tree        ``4_1_tree.odb``              placement estimate, propagated, no
                                          repair after the tree yet
routed      ``6_final.odb``               extracted SPEF, propagated
==========  ============================  ====================================

2. Routed paths below +60 ps
============================

The routed layout misses 1.0 ns by 35.0 ps, on the same endpoints in func
and mbist (676 and 671 endpoints under +60 ps). No BIST compare path and
no macro address or write data pin is among them. The classes are listed
below.

==============================================  =====  ========  =====  =====  ====
Class                                           Ends   Worst     Depth  Max    Wire
                                                       (ps)                    
==============================================  =====  ========  =====  =====  ====
miss unit address sums (evict and fill)         48     -35.0     23     23     1%
marker and FPDU arithmetic                      95     -34.5     20     25     1%
result port (``res_ready`` into the credits)    6      -29.7     12     12     6%
in-flight table update and candidate select     183    -13.9     24     26     3%
AXI4 port paths                                 35     -7.3      2      8      15%
STag unit (tagged offset sum)                   25     -7.2      32     32     1%
other clock gate enables                        12     -5.4      15     17     3%
events unit                                     15     +6.6      22     22     3%
context data unit                               18     +8.2      18     24     2%
descriptor port paths                           21     +25.2     4      6      10%
context tag unit                                90     +25.3     14     21     5%
issue unit                                      43     +25.4     19     24     3%
miss unit, other                                53     +33.7     21     23     3%
same-flag gate enables                          17     +36.9     14     18     7%
tag compare into data way enables and gates     5      +41.2     12     13     3%
result unit, other                              9      +53.9     12     12     12%
register file                                   1      +57.4     23     23     1%
==============================================  =====  ========  =====  =====  ====

The worst path of the first class runs from the context base register
through the 12-bit pieces of the entry address, each a ripple of ``FAx1``
carries::

    _65933_/CON (FAx1_ASAP7_75t_L)       61.40   995.22 ^
    _65965_/Y (OR2x2_ASAP7_75t_L)        34.93  1187.31 v
    u_miss.g_evict[1].addr_q[23]$_DFF_P_/D      1277.89 ^
    slack (VIOLATED)                             -34.98

The macro paths under +60 ps are the data way chip enables of
``u_ctx_data6`` and ``u_ctx_data7`` (+41.2 ps and +50.1 ps at ``ce_in``)
and their gate enables (+52.9 ps and +58.7 ps), all from the segment's
connection register through the tag compare.

3. After the tree
=================

Before any repair after the tree, 2,914 endpoints are under +60 ps. The
same-flag gate enables are the worst class at -509.6 ps: the gate's clock
arrives 110 ps before its registers', and the enable comes from the
``issue_cycle`` register through the allocation and release decode. That
net was buffered at placement by a chain that began with an
``HB1xp67`` delay cell (121 ps) and a ``BUFx2`` driving 18 loads, since
slew repair was free to take the delay cells that the layout frees for
hold repair. The placement of release 1.2 holds 138 such delay cells as
load buffers. The other classes of the table above are 200 to 460 ps
short at this stage and were closed by the repair after the tree.

4. Decisions
============

Each class was then laid out again at 1.0 ns (run r19a: the same RTL and
flow with the 1.0 ns constraints, synthesized for that clock), and the
decision follows from where each class stood there and in the later runs
of record r19. In r19a five endpoints stay under +60 ps: four AXI4 port
paths (+47.8 ps at worst) and ``desc_valid`` into the credit counter
(+59.3 ps).

==============================================  ===========  ==============================================
Class                                           r19a worst   Decision
==============================================  ===========  ==============================================
miss unit address sums                          > +60 ps     none: synthesized for 1.0 ns they close
marker and FPDU arithmetic                      > +60 ps     RTL: the R-stage end sum carry-selected at bit
                                                             7, since it ended at -4.9 ps in run r19b
result port (``res_ready``)                     > +60 ps     RTL: the credit, output count and invalidation
                                                             counts select between sums formed without the
                                                             pop, which also mends the timing model
descriptor port paths                           +59.3 ps     RTL: the missed descriptor slot selects
                                                             between credit sums too
in-flight table update                          > +60 ps     none
STag unit (tagged offset sum)                   > +60 ps     RTL: the upper 32 bits carry-selected, a cheap
                                                             cut of the 32-cell carry chain
AXI4 port paths                                 +47.8 ps     none: ``m_axi_awready`` into the write
                                                             data gate's enable, above zero with margin
other and same-flag gate enables                > +60 ps     layout: delay cells kept for hold repair alone
tag compare into data way enables and gates     > +60 ps     clock: macro advance kept at 40 ps (r19)
==============================================  ===========  ==============================================

5. Not checked
==============

The classes were read at SS only, in func and mbist, and only setup. The
wire share is the timer's split and does not count the load that a wire
puts on its driver. Only the worst path of each endpoint was read.
