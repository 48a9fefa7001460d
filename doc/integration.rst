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

Release 1.7 delivers three levels of the block, each laid out from the
RTL: ``ccc`` with 18 macros and the square level ``ccc_sq`` (section 8),
both in run r39, and the derivative ``ccc_m14`` with 14 macros in
``ccc``'s slot (section 10), in run r38. Each is signed off with its
record and the release bars (specification, section 15.8). The outline and pins of ``ccc`` are those of every
earlier release (``make check-abstract-pins``), so a NIC floorplan and
routing made for them stand. Its netlist, parasitics and timing views are
new, and they replace the views of the release 1.5 ECO layouts.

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

The clock insertion delay inside each level, measured as the mean clock
arrival at the port registers on the flow's extraction of the delivered
layouts (runs r39 and r38) (``make check-clock-latency``), is listed below. The figures
are the late arrival at SS and the early arrival at FF with the 5%
derates, and the NIC's clock tree must allow for them, so that the port
budgets of section 4 hold at the block's registers. The timing models
hold the same delays in their arcs.

=========  ===============  ===============  ===============  ===============
Clock      Port registers   ``ccc``          ``ccc_sq``       ``ccc_m14``
                            SS / FF (ps)     SS / FF (ps)     SS / FF (ps)
=========  ===============  ===============  ===============  ===============
``clk``    descriptor       333.6 / 173.4    327.5 / 169.3    337.6 / 173.9
``clk``    result           330.8 / 173.9    327.1 / 170.5    338.8 / 179.4
``clk``    AXI              329.3 / 170.5    325.3 / 166.7    337.7 / 176.3
``clk``    BIST pins        325.1 / 168.4    321.6 / 165.3    334.2 / 173.3
``pclk``   APB              158.4 / 77.0     193.9 / 97.9     190.9 / 94.5
=========  ===============  ===============  ===============  ===============

Sign-off of runs r39 and r38 (``ccc_m14``), on its own parasitics, gives the mean clock arrival
at the port registers listed below.

=========  ======  ===========  ===========  ===========
Clock      Corner  ``ccc``      ``ccc_sq``   ``ccc_m14``
=========  ======  ===========  ===========  ===========
``clk``    SS      313.5 ps     305.2 ps     315.9 ps
``clk``    TT      233.7 ps     226.5 ps     235.3 ps
``clk``    FF      187.8 ps     181.6 ps     189.0 ps
``pclk``   SS      142.7 ps     180.8 ps     178.7 ps
``pclk``   TT      104.0 ps     133.1 ps     130.1 ps
``pclk``   FF      82.1 ps      106.0 ps     102.6 ps
=========  ======  ===========  ===========  ===========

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
to different codes. Status 6 is a base or bounds violation, and status 7
is a tagged offset wrap, as *Direct Data Placement over Reliable
Transports* keeps them apart in its section on DDP error numbers. *A
Remote Direct Memory Access Protocol Specification* has the same pair
among its remote protection errors.

3 Hand-off views
================

3.1 Files
---------

``make views`` builds the hand-off views from the routed database, in one
router session for each corner and mode. Every level writes the same
files under ``build/LEVEL/views/``, named after the top module ``ccc``,
as listed below.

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
The delivered views are those that run r39 built in ``build/ccc/views/``
and ``build/ccc_sq/views/`` and run r38 in ``build/ccc_m14/views/``, 18 files each.

3.2 Abstract
------------

The LEF abstract has the die's size and every pin shape as placed. M1 to M8
are obstructed over the whole die, and on M9 everything but the supply
straps, which are the ``VDD`` and ``VSS`` pins. ``ccc`` and ``ccc_m14``
have 41 straps of each, 2 um wide and 126.4 um long, and section 8.1 gives
those of ``ccc_sq``. ``make check-views-lef`` compares the size and every
pin shape with the routed DEF.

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
held to the bounds of SS in setup and of FF in hold. The model's slack
may exceed the flat slack by at most 17.5 ps in setup and 4.0 ps in hold,
and fall short of it by at most 35 ps.

The models of the delivered layouts are within these bounds on every port,
at every corner and in both modes, on each level. The largest differences
are listed below, as the model's slack less the flat slack.

===========  ==================  ===================
Level        Optimistic side     Pessimistic side
===========  ==================  ===================
``ccc``      +0.03 ps            -3.03 ps
``ccc_sq``   +0.03 ps            -2.84 ps
``ccc_m14``  +0.01 ps            -0.80 ps
===========  ==================  ===================

The models do not hold the bound of one ``clk`` period on ``rst_n`` and
``presetn`` in function mode, which ignores clock latency, so their arcs
for these two pins do not match flat timing there. The NIC times both
resets with the maximum delay of the block's SDC instead.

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
``res_ready`` also feed the output credit logic, where they select between
counts formed without them. The only paths from an input port to an output
port run from ``rst_n`` to the seven handshake outputs. In function mode
they pass through the asynchronous clear of a reset synchronizer, and in
test mode, where the synchronizers are bypassed, through gates only.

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

The worst slack that each port group keeps inside ``ccc``, setup at SS
and hold at FF with the sign-off derates, is listed below (``make
port-timing`` on the flow's extraction of the run r39 layout).

======================  ============  ============
Ports                   Setup at SS   Hold at FF
======================  ============  ============
Descriptor inputs       85.9 ps       9.6 ps
Descriptor outputs      138.7 ps      44.5 ps
Result inputs           98.8 ps       36.9 ps
Result outputs          133.0 ps      16.5 ps
AXI4 inputs             31.2 ps       7.6 ps
AXI4 outputs            54.1 ps       16.4 ps
APB inputs              5,194.2 ps    33.4 ps
APB outputs             5,308.6 ps    36.8 ps
Test and scan inputs    127.6 ps      6.9 ps
Test and scan outputs   167.0 ps      26.0 ps
======================  ============  ============

The worst input setup path runs from ``m_axi_awready`` into the AXI write
data clock gate, and ``res_ready`` and ``apb_psel`` also end at clock gate
enables. The worst output setup paths run from the port reset
synchronizer through the AND gate of the handshake outputs
(``desc_ready``, ``res_valid``, ``m_axi_rready``). The least hold at an
input, 6.9 ps, is ``scan_in[10]`` into a scan input of the in-flight
table.

Inside ``ccc``, hold at FF on sign-off's parasitics of the run r39 layout
keeps the margins below, the worst of the four modes (``make
hold-classes``). Two register-to-register endpoints are under 5 ps.
Sign-off's own hold at FF is +4.63 ps.

=================================  ==========
Class                              Worst
=================================  ==========
Functional register to register    +4.91 ps
Scan links                         +5.39 ps
Macro inputs                       +5.54 ps
Port inputs                        +6.72 ps
Synchronizer first stages          +14.86 ps
Paths to output ports              +15.60 ps
Clock gate enables                 +60.43 ps
=================================  ==========

The port table above comes from the flow's own extraction, which reads
hold about 1 ps better at the port inputs than sign-off's parasitics do.
These margins are the block's alone. The NIC's own timing of two
instances, with its parasitics and tree around them, was not run here, so
the NIC should time hold in shift at FF with the block flat, or with its
timing models, before it signs off.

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
of one instance of each level at the workload is listed below, at the
typical corner, from the sign-off of runs r39 (``ccc``, ``ccc_sq``) and
r38 (``ccc_m14``). Sign-off adds the
specification's figures of 4.0 mW for each ``fakeram_256x64``, 2.5 mW
for each ``fakeram7_256x32`` and 8.0 mW for each ``fakeram_256x128``,
63.0 mW for the macros of every level, to the macros' own Liberty power.
The kit's macro views charge 1.345 pJ on every edge of the macro's clock
pin whether or not the macro is enabled, which is about 2.4 mW a macro
with its leakage when the clock runs in every cycle. Each macro's clock
stops in cycles without an access, so the views' share falls with the
access rate. The workload figures come from the ``workload`` run of the
testbench on the routed netlist.

===========  ================  ==========  ==========  ===============
Level        Specification's   Macro       Cells       One instance
             macro figures     views
===========  ================  ==========  ==========  ===============
``ccc``      63.00 mW          9.35 mW     7.97 mW     80.32 mW
``ccc_sq``   63.00 mW          9.38 mW     8.02 mW     80.40 mW
``ccc_m14``  63.00 mW          8.44 mW     7.54 mW     78.98 mW
===========  ================  ==========  ==========  ===============

Two instances of ``ccc`` therefore take 160.6 mW at the workload. The
specification's macro figures are fixed, so only the views' share and
the cells' grow with the clock. The part of the views' power that idle
macros do not draw rests on views that charge access energy on idle
edges, which a compiled SRAM does not, so that part of the saving is an
estimate. The physical part is each macro clock pin's charge (25 fF) and
the wire from its gate, about 0.19 mW for all 18 (specification, section
12.4).

During BIST every macro of a started group is accessed in every cycle, so
its clock runs in every cycle, and BIST is the mode of highest power. The
NIC's supply budget for the block is therefore set by BIST. Sign-off's
power and drop steps on the ``mbist`` run of the testbench (``make
signoff-mbist-power``) give the figures below at TT.

===========  ==========  ===========  ===========
Level        Power       Drop, VDD    Drop, VSS
===========  ==========  ===========  ===========
``ccc``      114.91 mW   1.46%        1.60%
``ccc_sq``   115.34 mW   1.02%        1.25%
``ccc_m14``  111.18 mW   1.96%        1.29%
===========  ==========  ===========  ===========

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
within the chip. Sign-off of run r39 read 1.08% on VDD and 1.20% on VSS
at the workload on ``ccc``, which leaves the NIC 1.42% on VDD and 1.30%
on VSS, for the grid between its bumps and the block's straps where its
bumps stand elsewhere. The drop is judged at the whole power of section
6.1, with both the specification's macro figures and the views' own
power, and it rests on typical SRAM views, so the figures are estimates.
In BIST the drop is that of section 6.1. An MX instance
needs the bump rows mirrored with it (y becomes 130.68 um less y) to keep
the same figures.

7 Scan and BIST
===============

7.1 Scan
--------

Each instance has 12 scan chains between ``scan_in[11:0]`` and
``scan_out[11:0]``, shifted at 100 MHz with ``test_mode`` and ``scan_en``
at 1. The chain lengths of the layouts of runs r39 and r38 are listed below (the
floorplan's chain report, and ``make check-scan-shift`` on the final
netlist).

=====  ===========  ===========  ===========
Chain  ``ccc``      ``ccc_sq``   ``ccc_m14``
=====  ===========  ===========  ===========
0      1,244        1,244        1,238
1      1,244        1,244        1,238
2      1,244        1,244        1,238
3      1,245        1,245        1,239
4      1,244        1,244        1,238
5      1,244        1,244        1,238
6      1,244        1,244        1,238
7      1,245        1,245        1,239
8      1,244        1,244        1,238
9      1,244        1,244        1,238
10     1,244        1,244        1,238
11     1,245        1,245        1,239
All    14,931       14,931       14,859
=====  ===========  ===========  ===========

``test_mode`` and ``scan_en`` of the two instances can share one NIC
signal each. The 24 chains of two ``ccc`` instances can run in parallel,
which loads them in 1,245 cycles (12.45 us), or each ``scan_out[i]`` of
one instance can drive ``scan_in[i]`` of the other, which gives 12 chains
of 2,488 to 2,490 flops and 24.9 us a load. Joined chains need one clock
on the ``clk`` pins of both instances, since no lockup latch stands at a
chain's ends, and their links are timed with the shift models. In test
mode the tester drives both resets directly, because the synchronizers
are bypassed.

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
is laid out from the same RTL and design list as ``ccc``, so its ports,
registers, clocks, modes, port budgets and behaviour are those of
``ccc``, and its hand-off views have the same file names (``ccc.lef``,
``ccc_SS.lib`` and the rest) under ``build/ccc_sq/views``. The abstract's
macro is ``ccc``, as the NIC instantiates the same module. The die is a
square of 178.2 x 178.2 um (31,755 um2). The placement rules of section
1.2 hold, with R0 and MX the allowed orientations, M1 to M8 closed over
the whole die and the same pin grid offsets. The M9 supply straps are 28
of each net, 2 um wide and 173.9 um long. The macros stand in two rows
under the north edge (*Samaipata-CCC specification*, section 13.9), and
the logic lies south of them.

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
sign-off derates, is listed below (``make port-timing LEVEL=ccc_sq`` on
the flow's extraction of the run r39 layout).

======================  ============  ============
Ports                   Setup at SS   Hold at FF
======================  ============  ============
Descriptor inputs       110.1 ps      6.6 ps
Descriptor outputs      118.0 ps      77.7 ps
Result inputs           145.2 ps      17.8 ps
Result outputs          173.2 ps      20.7 ps
AXI4 inputs             79.5 ps       8.7 ps
AXI4 outputs            86.1 ps       15.0 ps
APB inputs              5,200.0 ps    28.2 ps
APB outputs             5,239.1 ps    55.5 ps
Test and scan inputs    113.9 ps      14.9 ps
Test and scan outputs   279.6 ps      28.4 ps
======================  ============  ============

Inside the square level, hold at FF on sign-off's parasitics keeps +4.73
ps on register-to-register paths (two endpoints under 5 ps), +6.13 ps
from the input ports, +6.57 ps on the scan links and +7.40 ps at the
macro inputs, the worst of the four modes (``make hold-classes
LEVEL=ccc_sq``, run r39). Sign-off's own hold at FF is +4.80 ps. The port
table above comes from the flow's own extraction, which reads the
descriptor input hold 2 ps below sign-off's parasitics. The note of
section 4 on the NIC's own timing of hold in shift holds here too.

8.3 Power and drop
------------------

One instance of the square level takes 80.40 mW at the workload at TT
(section 6.1), and two take 160.8 mW. In BIST it takes 115.34 mW.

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
under each pad differ. Sign-off of run r39 read a static drop of 0.70%
on VDD and 0.80% on VSS at the workload, which leaves the NIC 1.80% on
VDD and 1.70% on VSS. An MX instance needs the bump rows mirrored with it
(y becomes 178.2 um less y). The figures rest on typical SRAM views and
are estimates.

9 Rejected-result registers
===========================

``REJECT_COUNT`` (``0x038``) and ``REJECT_LOG`` (``0x03C``) count and log
the results taken at the result port with status 2 to 7, the STag
protection faults, on every level (interface specification, section 5.1).
Memory and AXI errors are left to ``ECC_*`` and ``AXI_ERR``. A driver
reads a register and writes back the value that it read. The write
subtracts the count that was read, and clears the log when the log still
equals the value read. The count keeps every rejection taken between the
read and the write-back, and the log keeps it unless it equals the
rejection read, which the write then clears. A count that reads ``0xFFFF``
has saturated, and some rejections were not counted.

A core reset clears both registers and an APB reset alone keeps them.
Software that reads them after a core reset reads 0.

10 Memory derivative ccc_m14
============================

10.1 Slot, pins and budgets
---------------------------

The NIC's next die takes ``ccc_m14``, the level with the context data of
each way in one ``fakeram_256x128``, 14 macros in all. It drops into the
slot of ``ccc``. Its outline of 261.36 x 130.68 um, its pins in the places
of section 5, its M9 supply straps of section 3.2 and its port budgets of
section 4 are those of ``ccc``, as are the placement rules of section 1.2
and the bump array of section 6.2. The sign-off of the derivative
compares its pins, pin order, outline and M9 straps with the layout of
``ccc``, so a NIC floorplan and routing made for ``ccc`` stand. It is laid
out from the same RTL as ``ccc``, so its ports, registers, clocks,
resets, start-up and software rules are those of ``ccc``.

The derivative's floorplan is the one chosen in run r34, and its layout
is that of run r38, and its release sign-off
was run r39. Its netlist, parasitics, timing models and hand-off
views come from that layout.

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
Power at the workload, TT   78.98 mW (at most 95 mW), 71.44 mW of it in
                            the macros (run r38)
Power in BIST               111.18 mW at TT (run r39)
Static drop                 at most 2.5% on each rail; at the workload VDD
                            1.19%, VSS 0.91% (run r38); in BIST VDD
                            1.96%, VSS 1.29% (run r39)
Port slacks                 worst setup +66.6 ps (AXI input
                            ``m_axi_wready``), worst hold +4.9 ps
                            (descriptor input ``desc_data[106]``), at SS
                            and FF on the flow's extraction of the run r38
                            layout (``make port-timing``)
Hold at FF by class         macro inputs +4.50 ps, register to register
                            +4.73 ps, port inputs +5.04 ps, scan links
                            +6.14 ps, the worst of the four modes on
                            sign-off's parasitics of the run r38 layout
                            (``make hold-classes``)
Clock insertion delay       ``clk`` 315.9 ps at SS, 235.3 ps at TT, 189.0
                            ps at FF; ``pclk`` 178.7, 130.1 and 102.6 ps
                            (sign-off, run r38)
Scan chain lengths          12 chains of 1,238 to 1,239 flops (run r38)
==========================  ================================================

A BIST test program written for ``ccc`` runs unchanged on the derivative
(*Samaipata-CCC BIST programming note*, section 8). Only a program that
reports the failing macro by its ``BIST_FAIL`` bit needs the derivative's
map.
