.. ===========================================================================
.. r33_eco.rst : release 1.5 ECO of both levels and its sign-off
.. ===========================================================================

===============================================================
Run r33: release 1.5, the rejected-result registers as an ECO
===============================================================

1 What was run
==============

Release 1.5 adds ``REJECT_COUNT`` and ``REJECT_LOG`` (interface
specification, section 5.1) to release 1.3's layout of ``ccc`` and release
1.4's layout of ``ccc_sq`` as a functional ECO (specification, section
13.10). The RTL and testbench stay as released, and the change is
``eco/rtl.patch`` and ``eco/tb.patch`` on a copy.

One clean clone of commit ``2db65b9`` rebuilt both released databases
into an empty build folder, and then the ECO of each level with its
views and project checks:

.. code-block:: text

   make eco-synth
   make finish LEVEL=ccc ROUTER_THREADS=7        # side by side with LEVEL=ccc_sq
   make signoff-eco LEVEL=ccc_sq SIGNOFF_FLAGS=--record ROUTER_THREADS=7
   make signoff-eco LEVEL=ccc SIGNOFF_FLAGS=--record ROUTER_THREADS=7

The released final DEFs came out byte for byte those that the release
runs of r30 signed off (sha256 of ``build/ccc/6_final.def`` and
``build/ccc_sq/6_final.def`` equal the inputs of those runs' reports).
Their GDS differ only in the date fields of the library and structure
headers. The ECO DEFs of the clone equal those that the ECO stages had
built in the working tree, where the worst paths, pictures and
equivalence proofs below were taken.

2 The patch in cells and nets
=============================

The patched RTL synthesizes to 45,962 cells and 14,808 registers (the
released RTL: 45,673 and 14,734). The new cells are synthesized apart for
speed from ``ccc_reject`` and the hookup ``eco/ccc_regs_eco.v``: 522 cells
and 74 registers, of which three are buffers that pass response bits 28
to 30 unchanged and are dropped. The stages then added the cells below.

====================================  ============  ============
Cells added                           ``ccc``       ``ccc_sq``
====================================  ============  ============
New logic: 74 scan flops, 3 clock     519           519
gates (ICGx4), 442 gates
Tap buffers on ``res_valid`` and      2             2
``res_ready``
Scan enable buffers                   4             4
Scan lockup latch                     1             0
Slew and load buffers (repair)        28            3
Hold cells (repair and hold stage)    22            44
In all                                576           572
====================================  ============  ============

The patch stage made 489 new nets and moved the D pins of 30 released
response flops (``response_data`` bits 0 to 27 and 31, and
``response_error``) to the new logic, whose inputs take the nets that fed
them. The new cells read the request flops of the register file at their
inverted outputs, the result port's data inside its port buffers, the
core reset and scan enable trees, and the clock tree at the free leaf
nearest to each new clock pin. 630 nets were touched by the patch, and
the route stage routed 694 nets again on ``ccc`` and 692 on ``ccc_sq``,
the hold stage a further 8 and 2 pins.

Placement put the new logic beside the register file and the capture
register and its gate beside the result buffer. The legalizer moved the
new cells 1.4 um from their start on average on ``ccc`` (6.5 um at most)
and 14.2 um on ``ccc_sq`` (25.4 um at most), where fewer free sites lie
beside the register file. No released cell moved.

The new clock pins hang on free leaves of the clock tree: on ``ccc`` the
count and log gates 4.9 and 9.8 um from their leaf buffer, the take flop
20.6 um and the capture gate 51.9 um away; on ``ccc_sq`` 32.5 to 50.9 um
away, as the square level has 93 free leaves against 129. Each chain took
4 to 9 new flops, the chains now hold 1,233 or 1,234 flops (integration
notes, section 9.3), and on ``ccc`` one new link, from the take flop into
a flop of the log, passes through a lockup latch on the take flop's leaf.

3 Sign-off
==========

The two record runs ran side by side. The first pair, started by ``make
signoff-eco`` in the clone, was stopped after its project checks had
passed (``CHECKS PASS`` on both levels), because in the clone's place the
lock check found no locked files to compare and read N/A. The sign-off
command then ran from a second checkout of the same commit placed beside
the locked limits and reading the same build folder. The first record run of ``ccc_sq`` was
stopped by the kernel when three sign-off runs and a probe ran the
machine out of memory, and the first of ``ccc`` failed the structure
check on the lockup latch of its new scan link, which no ``[[allow]]``
entry named. ``signoff/ccc_eco.toml`` now lists it, as the released
lockup latches are listed (commit ``5332526``), and both record runs were
made again in full:

.. code-block:: text

   signoff run signoff/ccc_sq_eco.toml --record -j 5    # commit 2db65b9
   signoff run signoff/ccc_eco.toml --record -j 8       # commit 5332526

Both ended in SIGNOFF PASS with 29 checks passed and wrote their rows of
``runs/signoff.csv`` (commits ``e7abc8b`` and ``6127c80``). The name
``ccc-eco`` is that of release 1.1's ECO configuration, whose rows the
new record replaces; they stay in the history of the file. The excerpt
below is the record run of ``ccc``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 1081 s
   PASS  slack        90 of 90 items passed, 1493 s
   PASS  bench        16 of 16 items passed, 2451 s
   PASS  coverage     3 of 3 items passed, 3323 s
   PASS  ir           2 of 2 items passed, 3899 s
   PASS  drc          3 of 3 items passed, 3998 s
   PASS  mutants      2 of 2 items passed, 4254 s
   PASS  clocks       26 of 26 items passed, 4864 s
   PASS  goals        13 of 13 items passed, 0 s
   figures: ... cell_area_um2=9578.5 power_mw=79.932 period_ns=1 setup_slack_ns=0.029951 hold_slack_ns=0.004751 ... cell_energy_pj=7.5503
   SIGNOFF PASS ccc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` check found no change of pins, pin order, outline or
placement against the released DEF and no change of the clock tree but
the 77 listed new gates and flops (and on ``ccc`` the lockup latch). The
goals give no released cell moved or resized, 576 cells added on ``ccc``
and 572 on ``ccc_sq``, and 795 nets routed again on ``ccc_sq``. Coverage
of the patched RTL is 98.71% of lines and 97.49% of branches, and the
mutant check caught 29 of 30 and 19 of 20, the survivors of release 1.3.

With both records committed and pulled, the release runs followed side
by side, at seven and six cores:

.. code-block:: text

   signoff run signoff/ccc_eco.toml --release -j 7      # commit e7abc8b
   signoff run signoff/ccc_sq_eco.toml --release -j 6   # commit 6127c80

The release run of ``ccc`` ended as below (excerpt), its figures equal to
its record, and that of ``ccc_sq`` as given after it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        90 of 90 items passed
   PASS  mutants      2 of 2 items passed, 3548 s
   PASS  clocks       26 of 26 items passed, 3932 s
   PASS  sdc          39 of 39 items passed, 3935 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc_sq-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs of the two levels as released were not completed. That
of ``ccc_sq`` (``make signoff-level LEVEL=ccc_sq SIGNOFF_FLAGS="--release
-j 3"``) passed its project checks (``CHECKS PASS``, the reset simulation
reading both register offsets known with an error, as release 1.4 has no
such registers) and 19 sign-off checks, slack, power, drop, routing,
equivalence and LVS among them, and was then stopped to leave the machine
to the ECO's release runs; gatesim, drc, mutants, clocks, sdc,
constrained, exceptions, goals and record were not run. That of ``ccc``
was not started. The final DEFs of both are byte for byte those of r30's
release runs, which passed.


4 The ECO beside the released levels
====================================

The table below is printed by ``scripts/eco_table.py`` from the
``report.json`` of each whole sign-off run: release 1.3's ``ccc`` and
release 1.4's ``ccc_sq`` from the release runs of r30, and the ECOs from
the release runs of this run. Slack is the worst of every path group in
the mode at the corner, with 5% OCV and the macros' 10%. The clock skew
is sign-off's largest over the modes and the port skew its largest over
modes and clocks, which for the ECOs is in shift, where the limit is
500 ps.

==========================  =============  =============  ================  ================
Figure                      ccc 1.3 (r30)  ccc 1.5 (r33)  ccc_sq 1.4 (r30)  ccc_sq 1.5 (r33)
==========================  =============  =============  ================  ================
Setup, func SS (ps)         +31.3          +30.0          +76.7             +75.3
Setup, func TT (ps)         +110.6         +109.0         +145.9            +145.8
Setup, func FF (ps)         +153.9         +153.7         +184.3            +184.4
Setup, mbist SS (ps)        +31.3          +30.0          +76.7             +75.3
Setup, shift SS (ps)        +1611.9        +1612.4        +1515.1           +1506.5
Setup, capture SS (ps)      +1611.9        +1612.4        +1515.1           +1506.5
Hold, func FF (ps)          +0.26          +4.75          +4.26             +4.27
Hold, func SS (ps)          +2.30          +10.73         +19.18            +14.46
Hold, shift FF (ps)         +0.26          +4.75          +4.26             +4.27
Hold, mbist FF (ps)         +0.26          +4.75          +4.26             +4.27
Hold, capture FF (ps)       +0.26          +4.75          +4.26             +4.27
Clock skew (ps)             74.6           97.8           60.6              89.0
Port skew (ps)              33.4           64.2           31.5              67.0
Clock slew at TT (ps)       27.8           42.1           43.4              51.2
Power at the workload (mW)  79.90          79.93          79.70             79.73
Cell energy (pJ)            7.52           7.55           7.30              7.33
Cell area (um2)             9,501.9        9,578.5        9,503.4           9,579.8
Placed cells                53,063         53,639         53,614            54,186
Registers                   14,734         14,808         14,734            14,808
Static drop (%)             1.20           1.20           0.80              0.80
Wire length (um)            650,189        659,982        661,933           678,833
Router and DRC violations   0 and 0        0 and 0        0 and 0           0 and 0
Cells added                 .              576            .                 572
Cells moved                 .              0              .                 0
Cells resized               .              0              .                 0
Nets routed again           .              757            .                 795
==========================  =============  =============  ================  ================

The project's own checks on the ECO layouts (``make eco-checks``, in
``reports/checks.log`` of each ECO build) gave the figures below beside
the released ones of r30. All of them passed, and each failed on its bad
input.

====================================  ==========  ==========  ==========  ==========
Figure                                ccc 1.3     ccc 1.5     ccc_sq 1.4  ccc_sq 1.5
====================================  ==========  ==========  ==========  ==========
Macro paths, worst (gate enables)     +110.5 ps   +110.3 ps   +120.5 ps   +120.8 ps
SLVT share of logic cells             5.82%       6.41%       2.61%       3.22%
Hold-repair cells                     1,579       1,601       1,389       1,433
Scan links, worst hold at FF (flow)   +0.26 ps    +6.23 ps    +5.23 ps    +5.28 ps
Chains (flops)                        1,226-      1,233-      1,225-      1,233-
                                      1,229       1,234       1,230       1,234
Timing models within their bounds     yes         yes         yes         yes
Abstract equal to the released one    .           yes         .           yes
====================================  ==========  ==========  ==========  ==========

Hold by class at FF comes from ``make hold-classes`` on sign-off's own
parasitics (run r31), which were copied from the ECO release runs' output.
The worst of each class over the four modes is given, with the released
levels' figures of record r31.

=====================================  ==========  ==========  ==========  ==========
Class, worst hold at FF in func (ps)   ccc 1.3     ccc 1.5     ccc_sq 1.4  ccc_sq 1.5
=====================================  ==========  ==========  ==========  ==========
Scan links                             +0.23       +4.69       +4.21       +4.22
Macro inputs                           +5.69       +5.80       +14.09      +14.25
Port inputs                            +8.17       +8.04       +8.47       +9.21
Register to register                   +5.89       +5.91       +7.91       +7.89
=====================================  ==========  ==========  ==========  ==========

Over the four modes the square level's ECO keeps +10.83 ps at the macro
inputs and +7.06 ps between registers, in shift and capture. The scan
links of ``ccc`` gain 4.5 ps because the hold stage found three released
links, into ``u_mem_array.u_stag_data0.test_addr[3]`` and two flops of
the in-flight table, that the new clock pins on their leaves had taken
just below zero on extracted wires, and put a hold cell on each.

5 Worst paths through the new logic
===================================

The flow's final timing of the ECO layouts (``reports/eco_setup_paths.txt``
and ``eco_hold_paths.txt`` of each ECO build, extracted parasitics, func
mode) gives the paths below through the new cells, setup at SS and hold
at FF.

.. code-block:: text

   ccc     setup  res_ready -> u_regs.u_reject.taken                        +248.2 ps
           setup  u_regs.access_addr[6] -> u_regs.u_reject.reject_count[15] +434.9 ps
           hold   u_regs.u_reject.taken_status[1] -> taken_conn_id[15]/SI     +9.9 ps
           hold   u_regs.u_reject.reject_count[13] -> reject_count[3]        +11.1 ps
   ccc_sq  setup  u_regs.access_wdata[3] -> u_regs.u_reject.reject_count[13] +214.3 ps
           setup  res_ready -> u_regs.u_reject.taken                        +229.2 ps
           hold   u_result.g_entry[1].entry_q[32] -> taken_status[0]          +9.0 ps
           hold   u_fpdu.c1_end[0] -> u_regs.u_reject.log_status[0]/SI        +9.3 ps

``res_ready`` arrives 470 ps into the cycle and reaches only its tap
buffer, an AND with ``res_valid`` and the take flop, with 229 ps or more
to spare. The count's subtraction, floor, increment and saturation from
the request flops keep 214 ps on the square level. Built for balance
rather than speed, the same logic had kept 4.2 ps at placement, so the
new cells are synthesized for speed (``tools/synth_eco.tcl``). The
shortest hold paths are scan links between new flops and the capture of
the result port's data, each after its hold cells.

The first ECO of ``ccc_sq`` tapped ``res_ready`` where it drives the
output buffer, and its long wire to the new logic took the result port's
clock gate enable from +76.1 to +60.6 ps at SS. The tap buffer beside the
port buffer restored it (+75.2 ps, the released +76.1 ps less 0.9 ps).
On ``ccc`` the first ECO hung the capture register's gate on a register
file leaf 100 um away, and its flops missed hold by up to 39.7 ps after
routing; each new clock pin now takes the nearest free leaf, and a hold
stage on the routed database mends what placement estimates miss (4 hold
cells on ``ccc``, 1 on ``ccc_sq``).

6 Power and drop in BIST
========================

``make signoff-eco-mbist-power`` ran the sign-off power and drop checks
on each ECO layout in BIST of all four groups, with the window of the
released configurations (cycles 38,050 to 43,100 of the ``mbist`` run at
1.0 ns). The patched testbench starts the BIST from ``test_bist_start`` at
cycle 36,466 and takes 6,664 cycles, as the released one does, so the
window still holds March C- alone.

==========================  ================  ================
Figure                      ``ccc`` ECO       ``ccc_sq`` ECO
==========================  ================  ================
Power in BIST, TT           122.53 mW         122.66 mW
Drop VDD, VSS               1.54%, 1.69%      1.10%, 1.32%
==========================  ================  ================

Releases 1.3 and 1.4 read 122.51 mW with 1.54% and 1.69%, and 122.62 mW
with 1.10% and 1.32%.

7 What failed or went unchecked
===============================

* The first ECO runs failed at their own checks or timing before the
  stages above took their form: the scan trace stopped at inverters and
  a clock-sized inverter that repair had put on released scan links, the
  ``res_ready`` tap slowed the result port's gate enable (section 5), the
  capture register missed hold after routing on ``ccc`` (section 5), and
  a stage run again from its input read lists of cells that a later stage
  had written, so each stage now keeps its own lists.
* The new flops are the late end of the clock tree on both levels: clock
  skew 97.8 ps on ``ccc`` (74.6 ps released) and 89.0 ps on ``ccc_sq``
  (60.6 ps), port skew in shift 64.2 and 67.0 ps at new log flops (limit
  500 ps; in func 31.7 and 21.2 ps against 50 ps), and clock slew 42.1 ps
  at a log flop of ``ccc`` and 51.2 ps at the take flop of ``ccc_sq``,
  which hangs 50.9 um from its leaf buffer (limit 60 ps). Each is within
  its limit. The three new gates drive their flops directly and hang up to
  52 um from the nearest free leaf buffer; a buffer of their own beside
  the gates, or gates beside the leaf buffers, was not tried.
* The release runs of ``ccc`` and ``ccc_sq`` as released were not made
  again in full (section 3); their final DEFs are byte for byte those that
  r30's release runs signed off.
* ``make hold-classes``, which now needs sign-off's own parasitics (run
  r31), was run on the square level's ECO from a copy of its release
  run's parasitics (section 4). Other project checks still time on the
  flow's parasitics and read up to 1 ps better than sign-off on the same
  path (record r31).
* The testbench cannot see the one-cycle lag of the registers at the
  ports: a copy that updates them on the take's own edge passes
  (specification, section 15.6). Two own mutants survive and are judged
  equivalent by reading (``eco/mutants_bad``), not proved.
* The SRAM views are typical only, so the macro path slacks and the macro
  power are estimates, as in every release. The block was not timed
  inside a top. The stock DRC markers were not read by place.
