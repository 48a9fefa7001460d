.. ===========================================================================
.. r37_release16.rst : release 1.6 sign-off of every level from one clone
.. ===========================================================================

=================================================================
Run r37: release 1.6, every level signed off from one clean clone
=================================================================

1 What was run
==============

One clean clone of commit ``b5cc16b`` on a replaced machine, with an
empty build folder, built the released ``ccc`` and ``ccc_sq``, both
release 1.5 ECOs with their views, and the derivative ``ccc_m14`` with
its views and floorplan check, three levels side by side at four router
threads. ``b5cc16b`` holds the constraints of ``ebdbec1``, in which the
four ``fakeram_256x128`` context data macros of ``ccc_m14`` (typical view
only) take the doubled derate that sign-off's ``sdc`` check asked for in
run r35.

.. code-block:: text

   make finish views check-floorplan LEVEL=ccc_m14 ROUTER_THREADS=4
   make finish views LEVEL=ccc ROUTER_THREADS=4
   make finish views LEVEL=ccc_sq ROUTER_THREADS=4
   make eco eco-views LEVEL=ccc ROUTER_THREADS=4
   make eco eco-views LEVEL=ccc_sq ROUTER_THREADS=4
   make signoff-level LEVEL=ccc_m14 SIGNOFF_FLAGS="--record -j 4"
   make signoff-level LEVEL=ccc SIGNOFF_FLAGS="--release -j 3"
   make signoff-level LEVEL=ccc_sq SIGNOFF_FLAGS="--release -j 3"
   # commit 7641449: ccc_m14's rows of runs/signoff.csv, pulled into the clone
   make signoff-level LEVEL=ccc_m14 SIGNOFF_FLAGS="--release -j 4"
   make signoff-eco LEVEL=ccc SIGNOFF_FLAGS="--release -j 3"
   make signoff-eco LEVEL=ccc_sq SIGNOFF_FLAGS="--release -j 3"

The constraint change leaves the released levels as they were: the final
DEF of ``ccc`` came out with sha256 ``64604bfc...`` (release 1.3's) and
that of ``ccc_sq`` with ``d4b60ba1...`` (release 1.4's), as in run r35.
The derivative's layout changed (final DEF ``c40c3a0c...``): synthesis
and every later stage read the larger derate, and synthesis gave 45,590
cells where r35 gave 45,501.

=========================  ==================  ===============================
Run                        Verdict             Checks
=========================  ==================  ===============================
``ccc_m14`` --record       SIGNOFF PASS        29 passed; rows committed in
                                               ``7641449``
``ccc`` --release          SIGNOFF PASS        29 passed, the record among
                                               them (21 of 21 figures equal)
``ccc_sq`` --release       SIGNOFF PASS        29 passed, the record among
                                               them (21 of 21 figures equal)
``ccc_m14`` --release      SIGNOFF PASS        30 passed, the record among
                                               them (21 of 21 figures equal)
``ccc-eco`` --release      SIGNOFF PASS        30 passed, the record among
                                               them (21 of 21 figures equal)
``ccc_sq-eco`` --release   SIGNOFF PASS        30 passed, the record among
                                               them (21 of 21 figures equal)
=========================  ==================  ===============================

The project checks (``make checks``, run first by each ``make
signoff-level`` and ``make signoff-eco``) passed on every layout, and each
bad input failed as expected. ``make check-clock-pins`` passed on
``ccc_m14`` (47.8 ps), ``ccc_sq`` (52.2 ps) and the ECOs of ``ccc``
(56.4 ps) and ``ccc_sq`` (52.6 ps; +75.0 ps setup, +4.27 ps hold, skew
69.5 ps, 565 cells added, none moved or resized), and failed on the released ``ccc`` as it
did in run r35 (section 4).

2 ccc_m14 beside ccc 1.5
========================

The ``ccc_m14`` figures are those of its record run in this clone, on
sign-off's parasitics unless a project check is named. ``ccc`` 1.5 is the
ECO of ``ccc`` in its record run r35, whose figures its ``--release`` run
in this clone compared and found equal (section 1): +30.5 ps setup,
+4.09 ps hold, skew 74.8 ps, 588 cells added, none moved or resized.

===================================  =====================  =====================
Figure                               ``ccc_m14`` (r37)      ``ccc`` 1.5 ECO (r35)
===================================  =====================  =====================
Setup at SS, func and mbist          +53.9 ps               +30.5 ps
Setup at TT, func and mbist          +133.4 ps              +109.9 ps
Setup at FF, func and mbist          +174.4 ps              +154.0 ps
Setup at SS, shift and capture       +1,569.5 ps            +1,614.1 ps
Hold at FF, every mode               +5.63 ps               +4.75 / +4.09 ps
                                                            (func / others)
Hold at TT, worst mode               +13.26 ps              +12.05 ps
Hold at SS, worst mode               +19.30 ps              +10.86 ps
Clock skew / port skew               70.3 / 26.8 ps         74.8 / 33.5 ps
Clock slew, sign-off (flops,         42.5 ps                48.2 ps
latches)
Every clock pin at TT (check), by    flops 40.3, latches    56.4 ps, a macro
kind                                 42.5, clock gates      gate
                                     47.8, macros 43.1 ps
Power at the workload, TT            78.68 mW               79.93 mW
Macro power                          71.44 mW               72.38 mW
Cell energy per cycle                7.23 pJ                7.55 pJ
Standard-cell area                   9,454.7 um2            9,579.0 um2
Cells: synthesized / placed          45,590 / 52,657        45,944 / 53,651
Hold-repair cells (cell-count)       1,225                  1,601 (r33)
Wire length                          651,513 um             659,978 um
Global-route overflow, physical      0 (1 gcell edge over   0 (5 edges, ``ccc``
(adjusted capacity)                  adjusted capacity)     1.3 route)
Static drop at the workload          VDD 1.19%, VSS 0.91%   1.20%
Scan chains (check-scan-shift)       12 of 1,227 to 1,228   12 of 1,233 to 1,234
Scan links at FF (check)             +5.98 ps               +6.23 ps
SLVT share (check)                   4.59%                  6.40%
MBIST cycles (bench)                 6,622                  6,664
Mutants (sign-off)                   96.7%, control 95.0%   96.7%, control 95.0%
===================================  =====================  =====================

Power and drop in memory BIST of all four groups, started from the pin
(``make signoff-mbist-power LEVEL=ccc_m14``, sign-off ``--only
power,ir`` on the same layout, SIGNOFF PARTIAL with both checks
passing): 111.19 mW at TT, 103.16 mW of it in the macros, static drop
VDD 1.97% at ``u_stag_tag1`` and VSS 1.30%. ``ccc`` 1.5's ECO reads
122.53 mW, VDD 1.54% and VSS 1.69% (record r33).

Macro paths by pin group, on the flow's extraction of the final layout
(``make check-macro-slack``, func at SS; limit 60 ps):

========================  ===========  ==========================================
Pin group                 ``ccc_m14``  Worst path
========================  ===========  ==========================================
Clock gate enables        +122.4 ps    ``u_issue.i_valid`` to a context tag gate
Write enables, we_in      +127.5 ps    ``u_issue.i_valid`` to ``u_ctx_tag3``
Read data, rd_out         +138.7 ps    ``u_ctx_tag3`` to ``u_ctx_data3``'s gate
Enables, ce_in            +140.4 ps    ``u_ctx_tag1`` read to ``u_ctx_data1``
Addresses, addr_in        +336.4 ps    STag address to ``u_stag_tag1``
Write data, wd_in         +444.3 ps    ``u_ctx_data.w_macro0`` to ``u_ctx_data0``
========================  ===========  ==========================================

Hold by class at FF, on the record run's parasitics (``make
hold-classes``; the worst of the four modes, 124,662 endpoints, none
under 5 ps):

==================================  =========
Class                               Worst
==================================  =========
Scan links                          +5.64 ps
Functional register to register     +6.92 ps
Port inputs                         +8.56 ps
Macro inputs                        +8.93 ps
Synchronizer first stages           +13.63 ps
Paths to output ports               +20.91 ps
Clock gate enables                  +38.97 ps
==================================  =========

``make hold-classes`` first stopped on this layout at
``u_ctx_data3``'s ``ce_in``, an endpoint that matched no class: its list
of macro cells lacked ``fakeram_256x128``. The macro was added in commit
``7719649``, and the table above is that script's reading of the same
endpoint list.

The cells added at each layout stage (``make cell-count``):

.. code-block:: text

   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   Class                     floorplan        place         tree       repair        route        final
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   netlist or other             45,482            0           14            0            0            0
   tie cell                        108            4            0            0            0            0
   port buffer                       0          853            0            0            0            0
   scan_en tree                      0          649            0            0            0            0
   scan lockup                       0            0            6            0            0            0
   spare                             0          481            0            0            0            0
   clock tree                        0            0        1,145            0            0            0
   slew and load                     0           59            0           12            0            0
   setup                             0        3,094            0          837            0            0
   hold: scan link                   0            0            0           99           15            0
   hold: macro input                 0            0            0          147            7            0
   hold: register                    0            0            0          841           58            0
   hold: logic                       0            0            0           35           23            0
   physical                      5,387            0            0            0            0       80,170
   removed                           0         -239           -5       -1,068            0            0
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   standard cells               45,590       50,491       51,651       52,554       52,657       52,657
   ======================  ===========  ===========  ===========  ===========  ===========  ===========
   Synthesized cells: 45,590 standard cells and 14 macros. The synthesis report's count of 45,604 takes both. The first stage's added count includes the netlist.

3 What changed from run r35
===========================

Setup at SS fell from +82.3 to +53.9 ps: the context data macros' read
and write paths now carry 10% late and early derate instead of 5%. Hold
at FF rose from +2.60 to +5.63 ps, clock skew rose from 54.1 to 70.3
ps and the clock slew from 36.2 to 42.5 ps, all within their limits;
the worst clock pin is now a result buffer clock gate at 47.8 ps.
Cells fell by 259 and cell area by 63.9 um2; power is the same within
0.02 mW.

4 Not finished or not checked
=============================

- Released ``ccc``'s STag data macro gates read 67.2 and 66.8 ps at TT
  (``make check-clock-pins`` fails on the released layout, as in run
  r35), which stays in ``signoff/pending`` as ``ccc_clock_pins``; the
  ECO of ``ccc`` buffers them.
- Sign-off 1.6d's clock slew item on ``ccc_m14`` counts 14,742 of the
  layout's 14,910 clock pins (flops and latches), again without the 154
  clock gates and 14 macros; ``make check-clock-pins`` stands in
  (``signoff/pending``, row ``clock_gate_pin_slew``).
- The derivative's port slacks for the integration notes (``make
  port-timing``) and its macro paths by pin group (``make
  check-macro-slack``) are on the flow's own extraction, not sign-off's
  parasitics; the hold classes and every clock pin are timed on
  sign-off's.
- The ECO skew of ``ccc_sq`` stays 69.5 ps, 8.9 ps above its release
  (record r36); a larger or central buffer was not tried.
- The rows of this run in the run table give the flow's own final
  slacks, as the table's other rows do; the figures above are
  sign-off's.
