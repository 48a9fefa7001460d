.. ===========================================================================
.. integration.rst : notes for integrating ccc into the NIC
.. ===========================================================================

===============================
Samaipata-CCC integration notes
===============================

1 Instances
===========

1.1 Two hardened blocks
-----------------------

The NIC carries two instances of ``ccc``, one for each 200 GbE port. Each is
the same hardened block, with its own clocks, resets, APB slave and AXI
master, and ``INFLIGHT_DEPTH`` is fixed at 32 inside it. The ports,
registers and behaviour are given in the *Samaipata-CCC interface
specification*, and the design in the *Samaipata-CCC specification*.

The two instances do not keep their caches coherent with each other. A
connection must be offloaded to one instance only, and each instance
should have its own context table (``CTX_BASE``). Both may read one STag
table (``STAG_BASE``), because the block never writes STag entries. An STag
invalidation must then be written to both instances, since each caches
STags on its own. The instances exchange no signal, so the NIC needs no
timing relation between them in function.

Release 1.3 is the 1.0 GHz speed grade of the block. Its outline, pins,
ports, registers and port budgets are those of releases 1.0 to 1.2, so a
NIC floorplan and routing made for them stand. The clock period, the
netlist, the parasitics and the timing views differ.

1.2 Outline, orientation and keep-outs
--------------------------------------

The block is a rectangle of 261.36 x 130.68 um. Its placement rules are
listed below.

=========================  ===================================================
Item                       Rule
=========================  ===================================================
Orientations               R0 and MX (mirrored about the horizontal axis),
                           ``SYMMETRY X`` in the LEF
Routing over the block     none: M1 to M8 are closed over the whole die, and
                           M9 is open only at the supply straps
NIC M9 over the block      only straps of the same net on the block's VDD and
                           VSS straps
Placement halo             5 um on every side, recommended
Space between instances    10 um or more, recommended
Pin grid                   pin centres lie 12 nm above a multiple of 48 nm
                           from the block's origin, in y for the M4 pins and
                           in x for the M5 pins
=========================  ===================================================

R90 and R270 would turn the M4 and M5 pins and the M9 straps across their
layers' directions. MY and R180 would move the M9 straps sideways against
the bump array of section 6. MX keeps the strap positions and, because the
height is an odd multiple of 24 nm, keeps the M4 pins at the same 12 nm
offset from the track pitch. It moves the AXI pins to the north edge and
the APB, clock, reset and test pins to the south edge. The NIC places the
origin so that the pin centres fall on its M4 and M5 tracks.

The block keeps its own cells 2.16 um inside its edge. The halo leaves
room for the NIC's wires to fan out from the pins, which stand about every
0.5 um on the east edge and every 0.6 um on the south and west edges.

2 Clocks and resets
===================

2.1 Clocks
----------

``clk`` runs at 1.0 GHz and clocks everything but the APB bridge.
``pclk`` runs at 100 MHz or below and needs no phase or frequency relation
to ``clk``. The
AXI master and both valid/ready ports are on ``clk``. Each instance takes
its own ``clk`` and ``pclk``, which may come from one source or from two.

The clock insertion delay inside the block, measured as the mean clock
arrival at the port registers on the layout of run r07, is listed below. The
figures include the 5% derates, and the NIC's clock tree must allow for
them, so that the port budgets of section 4 hold at the block's
registers. The timing models hold the same delays in their arcs. The
table was measured on r07. The tree of the released layout (r12) differs,
and its views carry its own delays. Sign-off of r12 gives a mean arrival
of 320.6 ps at SS at the ``clk`` port registers and 146.0 ps at the
``pclk`` ones, and sign-off of release 1.3 (run r20) a clock latency of
330.1 ps at SS.

=========  ==================  ===================  ===================
Clock      Port registers      Mean at SS (late)    Mean at FF (early)
=========  ==================  ===================  ===================
``clk``    descriptor          313.5 ps             162.6 ps
``clk``    result              313.0 ps             162.8 ps
``clk``    AXI                 317.7 ps             164.2 ps
``clk``    test                303.7 ps             159.3 ps
``pclk``   APB                 135.5 ps             64.2 ps
=========  ==================  ===================  ===================

``test_mode`` selects the APB clock through a mux of plain cells, which is
not glitch-free. It is 0 in function and must change only while ``rst_n``
and ``presetn`` are both asserted.

2.2 Resets
----------

``rst_n`` and ``presetn`` are active low and may be asserted at any time.
``rst_n`` must be held low across at least three rising edges of a running
``clk``, because the core samples it on those edges (interface
specification, section 6). Each is released inside the block through
synchronizers of its own. They are independent, and either may be released
first.

``rst_n`` is also the reset of the AXI interface. The interconnect port and
the context memory's slave port behind it must be reset with ``rst_n``, so
that no response to a transaction issued before the reset reaches the
block afterwards. A core reset loses every dirty context in the cache.
Before it asserts ``rst_n``, software writes ``CTRL.FLUSH_ALL`` and waits
until ``STATUS.FLUSH_BUSY`` reads 0.

The effect of each reset alone, while the other domain keeps running, is
listed below as seen at the ports.

===================  ====================================  ===============================
Ports                ``rst_n`` alone                       ``presetn`` alone
===================  ====================================  ===============================
``desc_ready``,      fall as soon as ``rst_n`` falls,      unchanged
``res_valid``, AXI   without a clock edge, and stay low
valids,              while it is asserted
``m_axi_bready``,
``m_axi_rready``
``desc_ready``       stays low after the release until     unchanged
                     the 256-cycle tag invalidation has
                     ended and ``CTRL.ENABLE`` is set
                     again
AXI channels         responses outstanding at the reset    unchanged
                     are not awaited
``apb_*``            an access completes with              ``apb_psel`` is ignored and
                     ``apb_pslverr`` set and               ``apb_pready`` held low while
                     ``apb_prdata`` 0, after about 5 APB   asserted, and for 7 APB clock
                     clock cycles                          cycles after the release
Registers            reset values, so the start-up of      kept
                     section 2.3 is repeated
===================  ====================================  ===============================

A descriptor or result in transfer when ``rst_n`` falls is lost with the
rest of the block's state, so the NIC resets the far side of the descriptor
and result interfaces with ``rst_n``, as it does for the AXI port. A
register access in flight when ``presetn`` falls is applied once if it had
reached the register file, or not at all, and its answer is dropped.

2.3 Start-up
------------

After reset, software brings an instance up as follows.

1. Release ``presetn`` and ``rst_n``.
2. Write ``CTX_BASE_LO``, ``CTX_BASE_HI``, ``STAG_BASE_LO`` and
   ``STAG_BASE_HI``.
3. Wait until ``STATUS.READY`` reads 1, when the tags of both caches have
   been invalidated. It rises on the 258th rising edge of ``clk`` after the
   release of ``rst_n``, and ``desc_ready`` can rise at the earliest on the
   260th.
4. Write 1 to ``CTRL.ENABLE``. ``desc_ready`` can rise in the next cycle.

2.4 Software rules
------------------

Software keeps to the following rules.

* Up to two one-connection flushes and two STag invalidations can wait in
  the block. A ``FLUSH_CONN`` or ``INVAL_STAG`` written while two of its
  kind wait takes the place of the second, which is lost. Software
  therefore waits for ``STATUS.FLUSH_BUSY`` or ``STATUS.INVAL_BUSY`` to
  read 0 before it writes a third.
* At least one context way and one STag way stay enabled in
  ``WAY_DISABLE``. With every way of a cache disabled, a miss retries
  without end.
* After ``STATUS.CTX_LOST`` has been set, every context miss returns
  status 10 until software clears it. ``ECC_LOG`` gives the set and way of
  the word that was lost.

2.5 Result status
-----------------

The placement engine chooses the terminate code of a segment that was not
placed from the result's ``STATUS`` (interface specification, section
4.4). Statuses 6 and 7 are both tagged buffer errors of DDP, and they map
to different codes. Status 6 is a base or bounds violation, and status 7,
from release 1.1 on, is a tagged offset wrap, as *Direct Data Placement
over Reliable Transports* keeps them apart in its section on DDP error
numbers. *A Remote Direct Memory Access Protocol Specification* has the
same pair among its remote protection errors. Release 1.0 returns status 6
for a tagged offset wrap too, so with that release the engine sends the
base or bounds violation for it.

3 Hand-off views
================

3.1 Files
---------

``make views`` builds the hand-off views from the routed database, in one
router session for each corner and mode. The files, all under
``build/ccc/views/``, are listed below.

==========================  ====================  ===========================================
File                        View                  Use
==========================  ====================  ===========================================
``ccc.gds``                 GDS                   layout, with the macros merged
``ccc.odb``, ``ccc.def``    routed database       the final layout, for flat analysis
``ccc.v``                   netlist               routed Verilog, without taps and fill
``ccc.lef``                 abstract              placement and routing of the NIC
``ccc_SS.lib``,             Liberty, func         timing of the block in function and MBIST
``ccc_TT.lib``,
``ccc_FF.lib``
``ccc_shift_SS.lib``,       Liberty, shift        timing of the scan pins in scan shift
``ccc_shift_TT.lib``,
``ccc_shift_FF.lib``
``ccc_SS.spef``,            SPEF                  extracted parasitics, one file a corner
``ccc_TT.spef``,
``ccc_FF.spef``
``ccc_func.sdc``,           SDC                   the block's constraints of each mode,
``ccc_shift.sdc``,                                resolved
``ccc_mbist.sdc``,
``ccc_capture.sdc``
==========================  ====================  ===========================================

The kit has one set of extraction rules, so the three SPEF files hold the
same parasitics. The GDS, database and DEF are copies of the final layout.

Release 1.1 had the same files under ``build/ccc_eco/views/``, from
``make eco-views`` on its ECO database, built from its own commit (the
README lists the commits of every release). Its abstract is byte for byte that
of release 1.0 (``make eco-abstract``), so a NIC floorplan and routing
made for 1.0 stand. Its netlist, parasitics and timing models differ from
1.0's only by the change of section 2.5, four spare cells and nine nets
inside the block.

3.2 Abstract
------------

The LEF abstract has the die's size and every pin shape as placed. M1 to M8
are obstructed over the whole die, and on M9 everything but the supply
straps, which are the ``VDD`` and ``VSS`` pins, 41 straps of each, 2 um wide
and 126.4 um long. ``make check-views-lef`` compares the size and every pin
shape with the routed DEF.

3.3 Timing models
-----------------

Each model is written in a router session with one corner loaded, from
constraints without ``set_driving_cell``, since the NIC drives the pins
with its own cells. Both models of a corner describe the same cell
``ccc``. The func model holds the arcs of function mode, which serve MBIST
too. The NIC times scan at its level, because the chains of the two
instances may be joined and every scan link runs through the NIC, so the
shift model holds the arcs of scan shift at 100 MHz and takes the place of
the func model in the NIC's shift mode.

Every arc of the models carries the block's on-chip variation derates as
sign-off applies them, 5% on cells and wires and 10% on the SRAM macros.
The setup and hold arcs include the block's clock insertion with these
derates. The delay arcs (clock to output, input to output and the clock
tree arcs) are 5% longer in their late tables and 5% shorter in their early
tables, which stand in the timing groups with an ``sdf_cond``. No SRAM
launches a path to an output, so the macros' 10% enters the setup and hold
arcs only. The library comment of each model names the two factors.

The NIC must therefore not derate the instances again. It sets a derate of
1.0 on each instance for cell delays and checks, early and late, which
overrides its global derates there, as below for an instance ``u_ccc0``.

.. code-block:: tcl

   foreach bound {early late} {
       foreach kind {cell_delay cell_check} {
           set_timing_derate -$bound -$kind 1.0 [get_cells u_ccc0]
       }
   }

An instance that takes the NIC's 5% on its delays a second time is timed
about 5% slow on its late arcs and 5% fast on its early ones, which costs
margin but hides no fault. ``make check-timing-model`` times every port
with the models in this way and compares the slacks with the derated flat
timing of the routed block, setup at SS, hold at FF and both at TT, in
function and shift mode. The TT models carry the same derates as the
others, since sign-off has no variation corner of its own at TT, and are
held to the bounds of SS in setup and of FF in hold. The record of run r13
gives the figures at SS and FF, and that of the release run r17 gives them
at every corner.

In release 1.2 one port missed that comparison. The setup arc of
``res_ready`` was 17.55 ps optimistic at SS, because its worst path ran
through the full adders of the credit counter, whose sum output the kit's
Liberty times from the carry output (``FAx1``, ``CON`` to ``SN``), an arc
from one output to another that the model writer does not follow. In
release 1.3 the result pop and the missed descriptor slot select between
counts formed without them (specification, section 14.8), and every port
of the SS, TT and FF models is within its bounds in both modes. The
largest difference on the optimistic side is +0.04 ps (run r20).

The models do not hold the bound of one ``clk`` period on ``rst_n`` and
``presetn`` in function mode, which ignores clock latency, and their arcs
for these two pins differ there from flat timing by up to 260 ps. The NIC
times both resets with the maximum delay of the block's SDC instead.

3.4 Constraints
---------------

Each mode's SDC is written by the router after reading the block's
constraints without ``set_driving_cell``, so it names no other file and
every budget, period and derate in it is a number. The port delays refer
to the register nearest the mean clock arrival of the routed block at SS
(``-reference_pin``), which the netlist of the views holds. ``make
check-views-sdc`` reads each file alone against that netlist in a fresh
session.

4 Port budgets
==============

The outputs of the block leave registers, the seven handshake outputs of
section 2.2 through an AND gate with the core reset. ``desc_valid`` and
``res_ready`` also feed the output credit logic, where from release 1.3
they select between counts formed without them. The only paths from an input
port to an output port run from ``rst_n`` to the seven handshake outputs.
In function mode they pass through the asynchronous clear of a reset
synchronizer, and in test mode, where the synchronizers are bypassed,
through gates only.

The budgets below are the share of the clock period that the NIC may use
outside the block, counted from the mean clock arrival at the block's port
registers. For an input, the NIC's launch and wire to the pin must fit in
the budget. For an output, the NIC's wire from the pin and the setup of
its capturing register must fit in it. Every minimum delay is 0, so the NIC
must hold each input until its clock edge at the block.

============================  ==========  ==========================
Ports                         Clock       Budget outside the block
============================  ==========  ==========================
``desc_*``                    ``clk``     530 ps
``res_*``                     ``clk``     470 ps
``m_axi_*``                   ``clk``     640 ps
``apb_*``                     ``pclk``    45% of the period, 4.5 ns
``test_*``, ``scan_*``        ``clk``     40% of the period
============================  ==========  ==========================

The budgets are the same in picoseconds at 1.0 GHz, so the time left
inside each port is 176 ps shorter than at 850 MHz. The worst slack that
each port group keeps inside release 1.3 at 1.0 GHz, setup at SS and hold
at FF with the sign-off derates, is listed below (``make port-timing`` on
the layout of run r20).

======================  ============  ============
Ports                   Setup at SS   Hold at FF
======================  ============  ============
Descriptor inputs       62.8 ps       8.4 ps
Descriptor outputs      116.5 ps      51.5 ps
Result inputs           83.9 ps       45.0 ps
Result outputs          112.9 ps      16.7 ps
AXI4 inputs             31.3 ps       9.4 ps
AXI4 outputs            65.7 ps       28.4 ps
APB inputs              5,169.7 ps    44.3 ps
APB outputs             5,308.5 ps    36.5 ps
Test and scan inputs    67.8 ps       0.3 ps
Test and scan outputs   148.1 ps      25.6 ps
======================  ============  ============

The worst input setup paths end at clock gate enables (``m_axi_awready``
into the AXI write data gate, ``desc_valid`` into the descriptor gate,
``res_ready`` into the result port gate). The worst hold, 0.3 ps, is
``scan_in[8]`` into its first scan flop, which the sign-off hold of every
mode also reports (+0.26 ps).

Inside the block, hold at FF is thinnest on the scan links, which run
from one flop's output to the next flop's scan input: +0.3 ps at worst as
sign-off times them in func, and the same +0.26 ps in shift (``make
check-scan-links``, run r25).
The functional paths keep +5.7 ps at worst (a write enable of an STag data
macro) and +15.2 ps elsewhere (record r20, section 8, run r21). These
margins are the block's alone: the NIC's own timing of two instances,
with its parasitics and tree around them, was not run here, so the NIC
should time hold in shift at FF with the block flat, or with its timing
models, before it signs off.

In scan shift and capture, ``clk`` runs at 100 MHz, every port except the
APB ports has 40% of its period, and the APB ports keep 45%. Every port is
timed with a ``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each
output. A weaker driver or a larger load at the NIC must be timed at the
NIC's level, with the timing models.

5 Pins
======

Every pin is placed by the floorplan script at a fixed position, so both
instances have the same pins, and the block's LEF gives them exactly. Pins
on the north and south edges are on M5 and pins on the east and west edges
on M4, each 0.024 um by 0.084 um on a track of 0.048 um pitch. The die is 261.36 um by
130.68 um. The ranges below run along each edge from the die's lower left
corner, in the block's own orientation, and give the centres of the first
and the last pin. The AXI prefix ``m_axi_`` is left out.

=====  ===========================  ===================  =====  ==========  ====  ===========================================
Edge   Ports                        Range (um)           Layer  Pitch (um)  Pins  Order, each bus from bit 0
=====  ===========================  ===================  =====  ==========  ====  ===========================================
South  ``aw*``, ``w*``              43.308 to 53.100     M5     0.192       52    eastwards, ``awvalid``, ``awready``, ``awid``,
                                    87.708 to 97.500                        52    ``awaddr``, ``awlen``, ``awsize``,
                                    132.156 to 141.948                      52    ``awburst``, ``wvalid``, ``wready``,
                                    176.796 to 186.204                      50    ``wdata``, ``wstrb``, ``wlast``
South  ``b*``, ``ar*``, ``r*``      205.740 to 244.716   M5     0.192       204   eastwards, ``bvalid``, ``bready``, ``bid``,
                                                                                  ``bresp``, ``arvalid``, ``arready``,
                                                                                  ``arid``, ``araddr``, ``arlen``, ``arsize``,
                                                                                  ``arburst``, ``rvalid``, ``rready``, ``rid``,
                                                                                  ``rresp``, ``rlast``, ``rdata``
West   ``desc_*``                   42.108 to 88.428     M4     0.240       194   southwards, ``desc_valid``, ``desc_ready``,
                                                                                  ``desc_data``
East   ``res_*``                    22.716 to 84.396     M4     0.240       258   southwards, ``res_valid``, ``res_ready``,
                                                                                  ``res_data``
North  ``scan_*``, ``test_*``,      30.924 to 85.164     M5     0.480       114   eastwards, ``scan_in``, ``scan_out``,
       ``presetn``, ``pclk``,                                                     ``scan_en``, ``test_mode``,
       ``rst_n``, ``clk``,                                                        ``test_bist_start``, ``test_bist_done``,
       ``apb_*``                                                                  ``test_bist_fail``, ``presetn``, ``pclk``,
                                                                                  ``rst_n``, ``clk``, ``apb_psel``,
                                                                                  ``apb_penable``, ``apb_pwrite``,
                                                                                  ``apb_paddr``, ``apb_pwdata``,
                                                                                  ``apb_prdata``, ``apb_pready``,
                                                                                  ``apb_pslverr``
=====  ===========================  ===================  =====  ==========  ====  ===========================================

The AXI write pins stand in four groups, one in front of each pin channel
of the south macro row, and the order runs on from one group to the next.
Between the groups the south edge lies in front of macros. The east edge
above 84.4 um and the north edge east of 85.2 um lie in front of the north
macro row and have no pins. An instance placed mirrored reverses the
order along the edges that the mirror turns.

The block routes signals on M1 to M7 and its power grid on M8 and M9, so
no NIC wire may cross it.

6 Power
=======

6.1 Power per instance
----------------------

The supply pins (``VDD`` and ``VSS``) are the block's M9 straps. The power
of one instance is listed below, at the typical corner. Sign-off adds the
specification's figures of 4.0 mW for each ``fakeram_256x64`` and 2.5 mW
for each ``fakeram7_256x32``, 63.0 mW for all 18, to the macros' own
Liberty power. The kit's macro views charge 1.345 pJ on every edge of the
macro's clock pin whether or not the macro is enabled, which is about 2.4
mW a macro with its leakage when the clock runs in every cycle. From
release 1.2 each macro's clock stops in cycles without an access, so the
views' share falls with the access rate. The workload figures are those of
sign-off, from the ``workload`` run of the testbench on the routed netlist.

=========================================  ================  ==========  ==========  ===============
Case                                       Specification's   Macro       Cells       One instance
                                           macro figures     views
=========================================  ================  ==========  ==========  ===============
Release 1.0 and 1.1, workload, r12         63.0 mW           43.7 mW     8.3 mW      115.0 mW
Release 1.1, BIST of all four groups, r15  63.0 mW           44.1 mW     8.5 mW      115.5 mW
Release 1.2, workload, r17                 63.0 mW           8.3 mW      6.4 mW      77.8 mW
Release 1.2, BIST of all four groups, r17  63.0 mW           44.2 mW     6.8 mW      114.0 mW
Release 1.3 at 1.0 GHz, workload, r20      63.0 mW           9.4 mW      7.5 mW      79.9 mW
Release 1.3 at 1.0 GHz, BIST, r20          63.0 mW           51.5 mW     8.0 mW      122.5 mW
=========================================  ================  ==========  ==========  ===============

Two instances of release 1.2 therefore take 155.5 mW at the workload, and
two of release 1.3 at 1.0 GHz 159.8 mW. The specification's macro
figures are fixed, so only the views' share and the cells' grow with the
clock.
The part of the views' power that idle macros no longer draw rests on views
that charge access energy on idle edges, which a compiled SRAM does not,
so that part of the saving is an estimate; the physical part is each macro
clock pin's charge (25 fF) and the wire from its gate, about 0.19 mW for
all 18 (specification, section 12.4).

During BIST every macro of a started group is accessed in every cycle, so
its clock runs in every cycle as before. The BIST rows are from ``make
signoff-mbist-power``, which counts the activity of the testbench's
``mbist`` run during March C- of all four groups started from
``test_bist_start``. On release 1.2 its static drop is 1.42% on VDD and
1.56% on VSS, within the 2.5% of the specification, so the four groups
can run together. BIST is the mode of highest power in release 1.2
(114.0 mW against 77.8 mW at the workload), and the NIC's supply budget
for the block is set by it. In release 1.3 at 1.0 GHz BIST takes 122.51 mW,
with a static drop of 1.54% on VDD and 1.69% on VSS.

6.2 Bumps and supply drop
-------------------------

The block's static drop is judged with each rail fed from a flip-chip bump
array of 50 um pitch, the two rails offset by half a pitch. Each bump is a
16 um square pad that feeds the two M9 straps of its net under it, at
points 2 um apart along them. The bump centres assumed, in the block's
coordinates at R0, are listed below.

======  ==================================  ==================  =====
Rail    x (um)                              y (um)              Bumps
======  ==================================  ==================  =====
VDD     12.5, 62.5, 112.5, 162.5, 212.5     12.5, 62.5, 112.5   15
VSS     37.5, 87.5, 137.5, 187.5, 237.5     37.5, 87.5          10
======  ==================================  ==================  =====

The limit of 2.5% of the supply holds for each rail from the bump to the
cell, and the drops of the NIC's grid and of the block's grid add on that
path. With the bumps as above, the block's own drop is the whole drop
within the chip. Run r20 read 1.08% on VDD and 1.20% on VSS at the
workload in release 1.3 at 1.0 GHz (run r17: 1.03% and 1.14% in release
1.2; run r12: 1.43% and 1.57% in release 1.0), which leaves the NIC
1.42% on VDD and 1.30% on VSS, for the grid between its bumps and the
block's straps where its bumps stand elsewhere. During BIST the NIC is
left the smaller margin of section 6.1. The drop is judged at the whole power of 6.1, with both the
specification's macro figures and the views' own power, and it rests on
typical SRAM views, so the figures are estimates. An MX
instance needs the bump rows mirrored with it (y becomes 130.68 um less y)
to keep the same figures.

7 Scan and BIST
===============

7.1 Scan
--------

Each instance has 12 scan chains of 1,226 to 1,229 flops between
``scan_in[11:0]`` and ``scan_out[11:0]``, shifted at 100 MHz with
``test_mode`` and ``scan_en`` at 1. ``test_mode`` and ``scan_en`` of the two
instances can share one NIC signal each. The 24 chains can run in parallel,
which loads them in 1,229 cycles (12.3 us), or each ``scan_out[i]`` of one
instance can drive ``scan_in[i]`` of the other, which gives 12 chains of
about 2,460 flops and 24.6 us a load. Joined chains need one clock on the
``clk`` pins of both instances, since a chain has no lockup latch, and
their links are timed with the shift models. In test mode the tester
drives both resets directly, because the synchronizers are bypassed.

7.2 BIST
--------

Each instance runs its own BIST, started over its APB slave or from its
``test_bist_start`` pin. The two start pins can share one NIC signal, which
may be asynchronous to ``clk`` since it is synchronized inside. The NIC
should keep ``test_bist_fail`` of each instance apart, or make both
readable, so that a fail names its instance, and ``test_bist_done`` of the
two can be combined by an AND. The register sequence, the run time and
the fail map are given in the *Samaipata-CCC BIST programming note*.

8 Square level ccc_sq
=====================

8.1 Outline and pins
--------------------

The NIC's second die takes ``ccc_sq``, the square level of the block. It
has the RTL, ports, registers, clocks, modes, port budgets and behaviour
of release 1.3 at 1.0 GHz, and its hand-off views have the same file names
(``ccc.lef``, ``ccc_SS.lib`` and the rest) under ``build/ccc_sq/views``.
The abstract's macro is ``ccc``, as the NIC instantiates the same module.
The die is a square of 178.2 x 178.2 um (31,755 um2). The placement rules
of section 1.2 hold, with R0 and MX the allowed orientations, M1 to M8
closed over the whole die and the same pin grid offsets. The macros stand
in two rows under the north edge (*Samaipata-CCC specification*, section
13.9), and the logic lies south of them.

The pins keep the edges, layers and pitches of section 5. Each group is
one run along its edge, in the order of section 5, with the centres of
its first and last pin as follows.

=====  ===========================  ===================  =====  ==========  ====
Edge   Ports                        Range (um)           Layer  Pitch (um)  Pins
=====  ===========================  ===================  =====  ==========  ====
South  ``m_axi_aw*``, ``m_axi_w*``  49.836 to 89.196     M5     0.192       206
South  ``m_axi_b*``, ``m_axi_ar*``  89.388 to 128.364    M5     0.192       204
       and ``m_axi_r*``
West   ``desc_*``                   99.948 to 146.268    M4     0.240       194
East   ``res_*``                    92.268 to 153.948    M4     0.240       258
North  scan, test, resets, clocks,  61.980 to 116.220    M5     0.480       114
       APB
=====  ===========================  ===================  =====  ==========  ====

The descriptor and the result pins stand beside the context rows, and the
AXI4 and north groups are centred on their edges. An MX instance moves the
AXI4 pins to the north edge and the APB, clock, reset and test pins to the
south edge, as in section 1.2.

8.2 Port timing
---------------

The budgets of section 4 hold unchanged. The worst slack that each port
group keeps inside the square level, setup at SS and hold at FF with the
sign-off derates, is listed below (``make port-timing LEVEL=ccc_sq`` on the
layout of run r30).

======================  ============  ============
Ports                   Setup at SS   Hold at FF
======================  ============  ============
Descriptor inputs       100.2 ps      9.6 ps
Descriptor outputs      158.0 ps      87.4 ps
Result inputs           91.9 ps       16.6 ps
Result outputs          135.3 ps      17.9 ps
AXI4 inputs             76.1 ps       8.8 ps
AXI4 outputs            87.6 ps       24.1 ps
APB inputs              5,230.5 ps    24.3 ps
APB outputs             5,286.5 ps    31.2 ps
Test and scan inputs    334.3 ps      7.6 ps
Test and scan outputs   299.6 ps      26.1 ps
======================  ============  ============

Inside the square level, hold at FF keeps +4.21 ps on the scan links,
+6.94 ps on register-to-register paths, +8.47 ps from the input ports and
+11.19 ps at the macro inputs, in every mode (``make hold-classes
LEVEL=ccc_sq`` on sign-off's parasitics, run r31). The port table above
comes from the flow's own parasitics, which can read hold better than
sign-off's (by 4.2 ps at a macro input of ``ccc``, run r31), and was not
timed again. The note of section 4 on the NIC's own timing of hold in
shift holds here too.

8.3 Power and drop
------------------

One instance of the square level takes 79.70 mW at the workload at TT
(63.0 mW of the specification's macro figures, 9.40 mW of the macro views
and 7.30 mW of cells), and two take 159.4 mW, against 159.8 mW for two of
release 1.3 (run r30). In BIST of all four groups one instance takes
122.62 mW (``make signoff-mbist-power LEVEL=ccc_sq``).

Each rail is fed from the same 50 um bump array as in section 6.2, which
on the square die gives the bumps below, in the block's coordinates at R0.

======  ==========================  ==========================  =====
Rail    x (um)                      y (um)                      Bumps
======  ==========================  ==========================  =====
VDD     12.5, 62.5, 112.5, 162.5    12.5, 62.5, 112.5, 162.5    16
VSS     37.5, 87.5, 137.5           37.5, 87.5, 137.5           9
======  ==========================  ==========================  =====

The M8 and M9 straps of the square level are offset by 1 um from those of
``ccc`` (*Samaipata-CCC specification*, section 13.9), so the feed points
under each pad differ. Run r30 read a static drop of 0.70% on VDD and
0.80% on VSS at the workload and 1.10% on VDD and 1.32% on VSS in BIST, which leaves the
NIC 1.80% on VDD and 1.70% on VSS at the workload. An MX instance needs
the bump rows mirrored with it (y becomes 178.2 um less y). The figures
rest on typical SRAM views and are estimates.

9 Release 1.5
=============

9.1 Rejected-result registers
-----------------------------

Release 1.5 adds ``REJECT_COUNT`` (``0x038``) and ``REJECT_LOG`` (``0x03C``)
to both levels (interface specification, section 5.1). They count and log
the results taken at the result port with status 2 to 7, the STag protection
faults, and leave memory and AXI errors to ``ECC_*`` and ``AXI_ERR``. A
driver reads a register and writes back the value that it read. The write
subtracts the count that was read, and clears the log when the log still
equals the value read. The count keeps every rejection taken between the
read and the write-back, and the log keeps it unless it equals the rejection
read, which the write then clears. A count that reads ``0xFFFF`` has
saturated, and some rejections were not counted.

A core reset clears both registers and an APB reset alone keeps them.
Software that reads them after a core reset reads 0.

9.2 Layouts, abstract and pins
------------------------------

Both levels carry the change as a functional ECO on their released
layouts (*Samaipata-CCC specification*, section 13.10). Every released
cell stays in place, and the outline, pins and abstract are those of
releases 1.3 and 1.4, so a NIC floorplan and routing made for either
stand. The views of the ECO layouts are built by ``make eco-views
LEVEL=ccc`` and ``LEVEL=ccc_sq`` under ``build/ccc_eco/views/`` and
``build/ccc_sq_eco/views/``, with the file names of section 3.1. Their
abstracts carry the released outline and 978 pins (``make
check-abstract-pins``), and their timing models are within their bounds
on every port (``make check-timing-model``).

Sign-off of the ECOs (run r33) gives 79.93 mW for one ``ccc`` and 79.73
mW for one ``ccc_sq`` at the workload, 0.03 mW above their releases, so
two instances of either take about 159.9 mW. The static drop at the
workload stays within 0.01% of the released figures of sections 6.2 and
8.3. The result port's handshake and data each gained one load inside the
block, a tap buffer or a capture flop, and the port timing of section 4
holds with the models above.

9.3 Scan
--------

The 74 new flops are scan flops, spread over all 12 chains so that the
lengths even out. The chains of both levels are listed below, from the
ECO's chain report.

=====  ================  ================  ================  ================
Chain  ccc, release 1.3  ccc, release 1.5  ccc_sq, 1.4       ccc_sq, 1.5
=====  ================  ================  ================  ================
0      1,227             1,234             1,227             1,234
1      1,228             1,234             1,228             1,234
2      1,227             1,234             1,227             1,234
3      1,229             1,234             1,228             1,234
4      1,226             1,234             1,227             1,234
5      1,228             1,234             1,230             1,234
6      1,227             1,234             1,225             1,234
7      1,228             1,234             1,228             1,234
8      1,227             1,233             1,227             1,233
9      1,228             1,233             1,228             1,233
10     1,227             1,233             1,227             1,233
11     1,228             1,233             1,228             1,233
=====  ================  ================  ================  ================

A load of the 24 chains of two instances in parallel therefore takes
1,234 cycles (12.34 us at 100 MHz), and 12 joined chains of 2,466 to
2,468 flops take 24.7 us. No new scan link of either level passes
through a lockup latch in the layouts of run r36. In those of run r33 one
link of ``ccc`` did.

10 Memory derivative ccc_m14
============================

10.1 Slot, pins and budgets
---------------------------

The NIC's next die takes ``ccc_m14``, a level of release 1.6 with release
1.5's function and the context data of each way in one
``fakeram_256x128``, 14 macros in all. It drops into the slot of ``ccc``.
Its outline of 261.36 x 130.68 um, its pins in the places of section 5,
its M9 supply straps of section 3.2 and its port budgets of section 4 are
those of ``ccc``, as are the placement rules of section 1.2 and the bump
array of section 6.2. The sign-off of the derivative compares its pins,
pin order, outline and M9 straps with ``ccc``'s released layout, so a NIC
floorplan and routing made for ``ccc`` stand. Its ports, registers,
clocks, resets, start-up and software rules are those of release 1.5
(section 9.1).

The derivative's floorplan is chosen in run r34, and its layout is the
one signed off in run r37 (SIGNOFF PASS with its record and with the
release bars, from one clean clone of ``b5cc16b``). Its netlist,
parasitics, timing models and hand-off views come from that layout.

10.2 Differences for the NIC
----------------------------

The items below differ from ``ccc``.

==========================  ================================================
Item                        ``ccc_m14``
==========================  ================================================
Macros                      4 ``fakeram7_256x32`` context tags, 4
                            ``fakeram_256x128`` context data, 2
                            ``fakeram7_256x32`` STag tags and 4
                            ``fakeram_256x64`` STag data
``BIST_FAIL``               bits 5, 7, 9 and 11 read 0, and bits 4, 6, 8 and
                            10 each name a whole context way (interface
                            specification, section 7.2)
``ECC_INJECT``              the same values reach the same code words
                            (interface specification, section 7.3)
Specification's macro       8.0 mW for each ``fakeram_256x128``, 63.0 mW for
figures                     all 14, the same total as ``ccc``
Power at the workload, TT   78.68 mW (at most 95 mW), 71.44 mW of it in
                            the macros (run r37)
Power in BIST               111.19 mW at TT with all four groups,
                            103.16 mW of it in the macros (run r37)
Static drop                 at most 2.5% on each rail; at the workload VDD
                            1.19%, VSS 0.91%; in BIST VDD
                            1.97%, VSS 1.30% (run r37)
Port slacks                 worst setup +55.9 ps (AXI input
                            ``m_axi_awready``), worst hold +7.0 ps (AXI
                            input ``m_axi_rid``), at SS and FF on the
                            flow's extraction of the run r37 layout
                            (``make port-timing``)
Clock insertion delay       ``clk`` 322.7 ps at SS, 240.7 ps at TT, 193.6
                            ps at FF; ``pclk`` 175.8, 128.6 and 101.7 ps
                            (sign-off, run r37)
Scan chain lengths          12 chains of 1,227 to 1,228 flops (run r37)
==========================  ================================================

A BIST test program written for ``ccc`` runs unchanged on the derivative
(*Samaipata-CCC BIST programming note*, section 8). Only a program that
reports the failing macro by its ``BIST_FAIL`` bit needs the derivative's
map.
