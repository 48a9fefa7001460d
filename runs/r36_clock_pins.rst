.. ===========================================================================
.. r36_clock_pins.rst : clock pins at TT and the ECO's clock gates
.. ===========================================================================

==========================================================
Run r36: clock pins at TT and the release 1.5 ECO's gates
==========================================================

1 What was run
==============

Record r32 found the clock pins of the macro clock gates at 66.8 ps on
``ccc`` and 53.5 ps on ``ccc_sq`` at TT, on the flow's own parasitics, and
did not examine them further. Record r33 left the ECO's three new clock
gates up to 52 um from their leaf buffers, with the clock skew of both
levels above the released figure. Run r36 times every clock pin on
sign-off's own parasitics and mends the ECO layouts.

``make check-clock-pins`` times the flops, latches, clock gates and macros
of a routed database at TT in func, on the TT parasitics of a sign-off
output that timed the same DEF, and fails on any pin above 60 ps. It
extends ``scripts/clock_slew.tcl``. Clock pins tied off by a tie cell
(the spare flops) are counted apart, and any other pin that no clock
reaches fails. ``make check-clock-pins-bad`` failed as it must, with a
limit of 20 ps (3,928 of 14,916 pins above it on ``ccc``) and with a
sign-off output that has no parasitics.

The check ran on the inputs below, each DEF byte for byte the one that the
sign-off output timed.

==================  ==================================  ==========================================
Layout              Database                            Sign-off parasitics
==================  ==================================  ==========================================
``ccc`` 1.3         ``make finish`` of this branch      release run of r30
``ccc_sq`` 1.4      another build of the same sources   release run of r30
``ccc`` ECO r33     build of r33                        release run of r33
``ccc_sq`` ECO r33  build of r33                        release run of r33
``ccc`` ECO r36     ``make eco`` of ``5767c5c``         ``--only clocks,slack,frozen`` (below)
``ccc_sq`` ECO r36  ``make eco`` of ``5767c5c``         ``--only clocks,slack,frozen`` (below)
==================  ==================================  ==========================================

The new ECO layouts were built at four threads and timed by sign-off as
below.

.. code-block:: text

   make finish LEVEL=ccc ROUTER_THREADS=4 SYNTH_THREADS=4
   make eco LEVEL=ccc ROUTER_THREADS=4 SYNTH_THREADS=4
   signoff run signoff/ccc_eco.toml --only clocks,slack,frozen -j 4 --out build/so_ccc_eco
   make check-clock-pins LEVEL=ccc CLOCK_PIN_BUILD=build/ccc_eco CLOCK_PIN_SIGNOFF=build/so_ccc_eco
   make check-clock-pins-bad LEVEL=ccc CLOCK_PIN_BUILD=build/ccc_eco CLOCK_PIN_SIGNOFF=build/so_ccc_eco
   make eco-views LEVEL=ccc ROUTER_THREADS=2
   make eco-checks LEVEL=ccc ROUTER_THREADS=2

The same ran for ``ccc_sq`` with ``build/so_ccc_sq_eco``. The released
``ccc_sq`` database was copied from another build of the same sources,
whose stamps left every stage as it was and whose final DEF is r30's. The
ECO of ``ccc`` was first built from the working tree, whose place stage
differed from ``5767c5c`` by one comment line, and timed by sign-off. It
was built again from ``5767c5c`` for its views, with a final DEF byte for
byte the one that sign-off timed.

2 What sign-off's clock slew covers
===================================

Sign-off's ``clocks`` check gives one slew item for each mode at TT. On
r33's ECO of ``ccc`` it reads 42.096 ps with "0 of 14814 pins over", which
are the 14,808 flops and 6 latches. The register list of that run's
timing holds 14,875 clock pins: those, the 18 macro clock pins and 43
spare flops tied off. No clock gate is in it. On this run's ECO of ``ccc``
the item counts 14,813 pins, the flops and the 5 latches. Sign-off's clock
slew figure therefore covers neither the 162 clock gates nor the 18 macros,
and ``make check-clock-pins`` stands in for it there. Where the two meet,
they agree within 0.1 ps (42.1 and 48.1 ps against 42.096 and 48.231 ps on
``ccc``, 51.1 against 51.222 ps on r33's ``ccc_sq`` ECO).

3 Released levels
=================

The released layouts are frozen, and their figures are reported only. The
worst pin of each kind at TT is given below.

===========  ==============================  ==============================
Kind         ``ccc`` 1.3                     ``ccc_sq`` 1.4
===========  ==============================  ==============================
Flops        14,734 pins, 27.1 ps            14,734 pins, 39.3 ps
Latches      5 pins, 27.9 ps                 4 pins, 43.3 ps
Clock gates  159 pins, 67.2 ps               159 pins, 52.2 ps
Macros       18 pins, 42.8 ps                18 pins, 43.5 ps
Verdict      FAIL, 2 gates above 60 ps       PASS
===========  ==============================  ==============================

On ``ccc`` the two pins above the limit are the clock gates of the STag
data macros, ``u_mem_array.u_stag_data1.u_macro_gate.u_icg/CLK`` at 67.2
ps and ``u_stag_data0`` at 66.8 ps. Both hang on ``clknet_3_3__f_clk``,
whose BUFx12 drives ten loads on 160.7 um of wire (record r32). The worst
of ``ccc_sq`` is the gate of ``u_ctx_tag2`` at 52.2 ps. The flops' worst
are ``u_apb_bridge.write_data[28]`` and ``[16]``, the latches'
``scan_lockup_1`` and the macros' ``u_ctx_data6`` and ``u_ctx_data5``.
The miss of ``ccc`` stands in ``signoff/pending``.

4 The ECO's clock gates
=======================

The place stage of the ECO changed in two ways.

- Each new clock gate takes the net that feeds its nearest free leaf
  buffer and stands beside that buffer, so it takes a leaf buffer's place
  in the tree instead of hanging below one. A gate whose leaf buffer is
  more than 20 um away keeps a BUFx8 of its own where it stood among its
  flops, which drives them. Without it, the capture gate of ``ccc``,
  51.9 um from its leaf buffer, drove its 28 flops over 66 um of wire,
  and they read 67.0 ps on the flow's parasitics in a first build of
  this run.
- The released clock pins listed in ``eco/clock_pins.txt`` take their
  clock through a BUFx4 beside them. The list holds the two STag data
  macro gates of ``ccc``, from section 3. Nothing of ``ccc_sq`` is listed.

The take flop still hangs on its nearest free leaf. On ``ccc`` the count
and log gates stand 4.9 and 9.8 um from their leaf buffers and need no
buffer, and the capture gate has one. On ``ccc_sq`` all three gates have
one (32.5 to 48.5 um). With the new flops no longer late, the ECO of
``ccc`` needs no lockup latch, and its ``[[allow]]`` entry went. The new
buffers and the two STag data gates are listed under ``[frozen]`` except
with their reason. The stage also saves the nets that it rewires to the
route stage's list, which r33's stage had left out for the clock nets
that it moved.

The ECO region pictures (``make eco-picture``) had drawn the new cells in
the highlight green, close to the macros' colour, and under the rerouted
nets, whose highlight group the GUI draws on top, so that r33's pictures
hold no pixel of that green. The new cells are now red, drawn above the
rerouted nets in magenta, and nothing else in the picture is red
(``runs/ccc_eco_r36.png``, ``runs/ccc_sq_eco_r36.png``).

5 Before and after
==================

The table below gives the ECOs of r33 and of this run. Clock skew, slack,
cells added and nets routed again are sign-off's figures: of r33's
release runs and of this run's ``--only clocks,slack,frozen`` runs. The
clock pins are those of ``make check-clock-pins`` on the same parasitics.
Skew is the largest over the modes, slack the worst over every mode at
the corner named.

==============================  ============  ============  ============  ============
Figure                          ccc r33       ccc r36       ccc_sq r33    ccc_sq r36
==============================  ============  ============  ============  ============
Clock skew (ps)                 97.8          74.8          89.0          69.5
Port skew (ps)                  64.2          33.5          67.0          36.6
Sign-off clock slew, TT (ps)    42.1          48.2          51.2          43.3
Worst flop pin, TT (ps)         42.1          48.1          51.1          39.2
Worst latch pin, TT (ps)        29.1          27.9          43.2          43.2
Worst clock gate pin, TT (ps)   67.2          56.4          52.6          52.6
Worst macro pin, TT (ps)        42.8          42.8          43.5          43.5
Clock pins above 60 ps          2             0             0             0
Setup, func SS (ps)             +30.0         +30.5         +75.3         +75.0
Setup, func TT (ps)             +109.0        +109.9        +145.8        +144.7
Hold, FF, all modes (ps)        +4.75         +4.09         +4.27         +4.27
Hold, func SS (ps)              +10.73        +10.86        +14.46        +17.12
Cells added                     576           588           572           565
Nets routed again               757           779           795           788
==============================  ============  ============  ============  ============

On ``ccc`` the skew is back at the released 74.6 ps. The new flops now
arrive at 0.326 to 0.356 ns at SS, around the mean of 0.330 ns, where
r33's reached 0.395 ns, and the latest pin is the released lockup latch
``scan_lockup_0`` at 0.368 ns. The flops' worst slew rose from 42.1 to
48.1 ps at the log flops, which the log gate now drives from 9.8 um
further away. The worst clock gate pin is that of ``u_ctx_tag2``'s macro
gate at 56.4 ps, and the STag data gates read 12.7 and 12.6 ps. The BUFx4
before each STag data gate delays that macro's clock, and the worst hold
at FF is now +4.09 ps at ``u_mem_array.u_stag_data0``'s BIST address in
shift and capture (r33: +4.75 ps on a scan link).

On ``ccc_sq`` the skew fell from 89.0 to 69.5 ps, 8.9 ps above the
released 60.6 ps. The count and log flops now arrive at 0.364 to 0.378 ns
at SS, within the released spread, whose latest pin is ``scan_lockup_2``
at 0.385 ns. The capture flops (``taken_status``, ``taken_conn_id``)
remain the late end at 0.392 to 0.393 ns (r33: 0.410 to 0.412 ns). Their
gate now stands beside its leaf buffer, 35.9 um from where it started
among its flops, and its BUFx8 drives the 28 flops, which are spread
along the result buffer. The take flop, on its leaf 50.9 um away, now
reads 36.3 ps against 51.1 ps in r33, and the worst clock pins of every
kind are the released ones.

The project's checks passed on both new ECO layouts (``make eco-checks``
after ``make eco-views``, bad inputs included), as below.

======================================  ==========  ==========
Check                                   ``ccc``     ``ccc_sq``
======================================  ==========  ==========
Macro paths, worst (gate enables)       +110.0 ps   +121.0 ps
SLVT share of logic cells               6.40%       3.22%
Scan links, worst hold at FF (flow)     +6.23 ps    +5.28 ps
Chains (flops)                          1,233-      1,233-
                                        1,234       1,234
Macro clock offset nearest its window   -91.0 ps    -87.9 ps
Timing models within their bounds       yes         yes
Abstract equal to the released one      yes         yes
======================================  ==========  ==========

6 What failed or went unchecked
===============================

- Released ``ccc`` fails the check at its two STag data macro gates (67.2
  and 66.8 ps), which its frozen layout keeps. Only the ECO mends them.
- Sign-off's clock slew figure covers flop and latch clock pins only. The
  clock gates and macros are judged by the project's own check alone.
- The check times func only. Sign-off's slew item read the same figure in
  all four modes on every run above.
- The skew of ``ccc_sq``'s ECO is 69.5 ps, 8.9 ps above the released
  figure, at the capture flops. A larger buffer for the capture gate, or
  its own buffer at the centre of the capture flops rather than at the
  gate's start place, was not tried.
- Sign-off was run with ``--only clocks,slack,frozen`` on the new ECO
  layouts, not in full: routing, DRC, LVS, equivalence, power and the
  bench were not run on them, nor was ``make eco-equiv``.
- The flow's overflow of the new ECO routes was not read.
- The released levels' clock pins were timed on the parasitics of r30's
  release runs, not on those of a run of this tree.
- The check and sign-off differ by up to 0.1 ps at the same flop, which
  was not traced.
