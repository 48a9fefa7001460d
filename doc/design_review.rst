.. ===========================================================================
.. design_review.rst : review findings of ccc and their tests
.. ===========================================================================

===========================
Samaipata-CCC design review
===========================

1 Reviews
=========

The architecture of ``ccc`` was reviewed twice before its RTL was written.
Each review worked concrete cases through the design step by step,
recomputed its budgets, and reported only the faults that it could show
with a failing case. The first review found R1 to R14, and the second S1
to S6. The models of the ordering rules then found M1 and M2. G1 is a
timing risk of the clock gates of release 1.2, listed in the same form, and
G2 to G4 are faults that the timing of release 1.2 at 1.0 GHz showed.
Q1 to Q8 are the risks of the square level ``ccc_sq``, each shown by a run
of that level. E1 to E5 are the findings of the review of release 1.5, the
rejected-result count and log added to both levels as a functional ECO,
which worked from the requirements and the plan alone. M1 to M4 of
section 6 are the findings of the review of the memory derivative
``ccc_m14`` of release 1.6.
Every fix is part of the *Samaipata-CCC specification*, and the rules and
sections named below are that document's. Later work that changes the
architecture is reviewed the same way, and its findings are added here.

A serious fault gives a wrong result, loses data, hangs the block or
misses a limit in ordinary use. A minor fault needs an error outside the
block to show, or is a wrong statement or constraint that sign-off would
have caught.

2 Findings
==========

Each finding is listed below with the test or run that covers it. A name
such as ``stag`` is a run of the testbench (``+test=stag``), and the model
cases are those of section 3.

===  =============================  =======  ==============================  ===============================  ======
ID   Failing case                   Sev.     Fix                             Covered by                       State
===  =============================  =======  ==============================  ===============================  ======
R1   An STag fill wrote its tag at  serious  An STag fill writes its data    ``stag``: lookups right behind   passes
     E2 and its data only at E7. A           at E3, in the STag data         fills that evict a neighbour,
     lookup two cycles behind hit            macros' free write slot (rule   and model case P6. Pipeline
     the new tag and read the                2).                             model.
     evicted entry's base, key and
     protection domain.
R2   Two connections missed on one  serious  An STag miss waits for an       ``stag``: eight connections on   passes
     STag and each fill installed            outstanding fill of its STag,   one held STag fill, two misses
     a copy. After an invalidation           and a fill that finds its STag  on one STag, and model case P3.
     the second copy still passed            present installs nothing (rule  ``misses``: model case M1 with
     the key check.                          3).                             a shared STag. Protocol model.
R3   A descriptor loaded on the     serious  The descriptor register is      Hit latency in every run with    passes
     wrong phase, or one that lost           loaded only before a granted    hits. ``misses``: hits timed
     its slot to a replay or fill,           slot, so every hit takes 6      during fills.
     took 7 to 10 cycles, and the            cycles. Repeaters fit inside
     spare cycles were already               stages (section 3).
     given to repeaters.
R4   Four output credits just       serious  A 6-entry output buffer         ``workload``: hit interval.      passes
     covered the 8-cycle credit              (section 5).                    ``backpressure``: ``res_ready``
     loop. One more register made                                            random and held low with
     the loop 10 cycles and the                                              traffic.
     hit interval 2.5 cycles.
R5   Each segment of one            serious  The successor issues in its     ``workload``: same-connection    passes
     connection waited for its               own slot and takes the newest   interval and hit latency.
     predecessor's write-back, so            context from the C2 or          ``backpressure``: model case
     its latency grew by 4 cycles            write-back register (section    P7. Pipeline model.
     a segment and the latency               4).
     figure failed.
R6   The tag macros came up with    serious  An initialization walk          ``mbist`` during traffic.        passes
     words that decoded as valid,            invalidates every tag after     ``resets``: initialization
     dirty lines, and a BIST start           reset and after BIST, and a     walk. Four-state reset
     during traffic overwrote                BIST start drains the block     simulation. Gate-level runs
     dirty contexts.                         first (sections 8 and 11).      from random and all-ones
                                                                             starts.
R7   A tag word with a stuck or     serious  One rewrite and replay, then    ``ecc``: double error and        passes
     uncorrectable bit was                   the word is written invalid,    repeated single error in a tag
     corrected and replayed                  the segment returns status 8    word. ``ecc_sweep``: double
     forever. Its set's                      and the error is logged. Ways   errors in every way of every
     connections waited behind it            can be disabled (section 7.2).  group.
     until the table filled and
     the port hung.
R8   After a core reset, a reused   serious  The AXI interface is reset      ``resets`` with reads            passes
     read ID received the response           with ``rst_n``, and a core      outstanding. Integration notes,
     of a read issued before the             reset loses dirty contexts      section 2.
     reset and installed the wrong           (section 8).
     context.
R9   With the write channel         serious  Fill and flush operations       ``flush`` with                   passes
     stalled, a fill with a dirty            reserve an eviction entry       ``m_axi_awready`` and
     victim issued while the                 before they issue (rule 4).     ``m_axi_bvalid`` held low, and
     eviction buffer was full, and                                           model case P1. Protocol model.
     the victim was lost.
R10  Victim words went to memory    serious  Victim words pass through the   ``ecc``: single error in a       passes
     without correction, so a                R syndrome and the C1           dirty line, then its eviction,
     single flipped bit became               correction, and an              and an uncorrectable line
     permanent.                              uncorrectable victim is logged  evicted as read.
                                             (rule 8).
R11  A fill whose read response     minor    Nothing is installed and the    ``flush``: error responses on a  passes
     was an error installed the              segment returns status 9.       context read, an STag read and
     returned data.                          Write errors are counted and    a write. ``ecc_sweep``: error
                                             logged (rule 8).                responses on held STag fills.
R12  APB ports had 40% of the       minor    APB ports keep 45% in every     Shift and capture constraints,   passes
     period in shift mode, against           mode (section 9).               sign-off constraint check.
     45% in the limits.
R13  Macro clock pins of 25 fF on   serious  Each facing pair had its own    Clock tree report and sign-off   passes
     register-tree leaves raised             clock buffer at the clock end   clock check. Open until the
     leaf slew from about 49 ps to           of its channel, with no port    tree is built.
     99 ps at the typical corner,            register on its branch; from
     over the 60 ps limit, and               release 1.2 each macro's own
     delayed the port registers              clock gate drives its pin
     there.                                  (section 12.3).
R14  The macro pin side was stated  minor    Both rows stand R0 and MY with  Placed and routed timing of the  passes
     wrongly, and pins about 40 um           the tag read data and data      macro paths with 60 ps of
     from the band had no wire in            enables facing the band, and    slack. Open until routing.
     the budget.                             40 ps of far-end wire is
                                             budgeted (sections 13 and 14).
S1   A younger segment of a         serious  A parked segment advances no    ``backpressure``: bursts on one  passes
     connection hit and advanced             context. Younger segments of    connection with an STag miss
     the context while an older              its connection are held in the  inside. ``ecc_sweep``: up to 30
     one, which had missed only              table before they issue (rule   segments of one connection
     the STag cache, was parked.             3, section 6.1).                behind a held STag fill.
                                                                             Pipeline model.
S2   A BIST start or a write of     serious  Both run the whole-cache flush  ``mbist`` and ``flush`` with     passes
     ``WAY_DISABLE`` invalidated             first and wait for the last B   dirty lines, memory image
     lines without writing the               response (rule 6).              checked at the end.
     dirty ones back.
S3   An STag invalidated while its  serious  The invalidation marks the      ``stag``: invalidation during a  passes
     fill was outstanding was                fill stale, and its segment     held fill, ``INVAL_BUSY`` with
     installed by that fill, and             fetches the STag again.         the result port held, and model
     its segment was placed                  ``INVAL_BUSY`` covers earlier   case P4. Protocol model.
     through it.                             results (rule 7).
S4   After a possibly dirty tag     serious  ``CTX_LOST`` is set, and every  ``ecc``: double error in a       passes
     word was written invalid, the           context miss returns status 10  dirty tag word, and a tag bit
     next miss of its connection             until software clears it. A     stuck in a dirty line, whose
     filled an older context from            dirty line whose tag word is    context is written back and
     memory, and the connection              stuck is written back under     fetched by the next segment
     went on from it.                        its corrected tag before the    with status 0. ``ecc_sweep``:
                                             word is invalidated, a change   two lost tag words, and
                                             made after RTL freeze (section  correctable tag words met while
                                             7.2).                           ``CTX_LOST`` is set. Protocol
                                                                             model.
S5   A segment that took an         serious  The C2 and write-back           ``ecc``: double error in a       passes
     uncorrectable context by the            registers carry an error flag.  context followed by segments of
     bypass re-encoded it, and the           A flagged context gives status  its connection.
     context was written back with           8 and is never written back
     valid check bits.                       (section 7.3).
S6   Scan capture clocks both       serious  A fourth timing mode,           Timing in mode ``capture`` at    passes
     domains from ``clk``, but no            ``capture``, with both domains  both corners, in the layout
     timing mode timed the paths             on ``clk`` at 10 ns, timed for  flow and at sign-off. Open
     between them, so their hold             setup and hold at both corners  until routed timing.
     misses went unseen.                     (section 9).
G1   The macro clock gate of        serious  The gate is the x4 cell placed  Routed setup slack at the        passes
     release 1.2 takes the chip              beside the macro's clock pin,   macro gate enables in ``func``
     enable, which for the data              and the tag path ends at its    and ``mbist`` at SS, run r17.
     ways and the tag dirty-bit              enable (sections 12.4 and
     write follows the tag compare           14.2).
     in the same cycle. The gate
     checks it at its own clock
     pin, earlier than the macro's
     by the gate's delay, so the
     tag path loses that delay.
G2   The timing model of            minor    The result pop and the missed   ``make check-timing-model`` at   passes
     ``res_ready`` was 17.55 ps              descriptor slot select between  SS, TT and FF on every port,
     optimistic at SS: its path              counts formed without them, so  run r20.
     ran through the credit                  no port path crosses a full
     counter's full adders, whose            adder (section 14.8).
     sum is timed from the carry
     output, an arc that the model
     writer leaves out.
G3   Slew repair took the delay     minor    The delay cells are free for    Setup after the tree and the     passes
     cells that the layout frees             hold repair alone (section      setup-repair cells, runs r19a
     for hold repair as load                 14.8).                          and r19b.
     buffers, and one on
     ``issue_cycle`` held the
     same-flag gate enables back
     by about 120 ps.
G4   The port budgets count from    minor    Each stage reads the            Sign-off hold on the descriptor  passes
     the register nearest the mean           constraints again once its      inputs, runs r20a and r20.
     clock arrival, which the                parasitics stand (section
     constraints picked before any           14.8).
     parasitics, so the layout saw
     the descriptor inputs 8 ps
     better in hold than sign-off,
     which failed them.
G5   Two mutants of the release     minor    Two own runs around the         ``make own-runs`` on the RTL;    passes
     1.3 credit and invalidation             unchanged testbench drive both  ``make mutants-own``, 20 of 20
     counts passed every run of              cases through its tasks and     caught (in ``make ci``).
     the testbench: a lost credit            reference model
     on a cycle with a result pop            (specification, section 15.5).
     and an empty slot, and
     ``INVAL_BUSY`` kept set by a
     result taken in the action's
     cycle.
Q1   The context data row of        serious  Two stacked rows under the      ``make check-floorplan`` on the  passes
     release 1.3 is 177.8 um long            north edge, each with two       square level (tags beside data,
     with its pin channels, and              ways and an STag data pair      facing pairs, edge rows), run
     the square core is 173.88 um            (specification, section         r28.
     wide, so the 2:1 rows do not            13.9).
     fit.
Q2   With the tags across the       serious  Each way's tag pair stands      Path classes at placement and    passes
     die from the data, the tag              between the data pairs of its   routing, run r28; sign-off
     read, compare and hit-way               row, about 36 um from either.   slack and ``make
     select would cross 45 um                                                check-macro-slack``, run r30.
     more than in release 1.3
     before the data enables.
Q3   Three stacked rows leave the   serious  The plan of Q1, which keeps     Runs r28 (rows3_north,           passes
     logic in a ring round the               the logic in one block under    rows3_south, rows2_north).
     macros: placed at -459.8 ps             the rows.
     and 39 overflowing gcell
     edges (rows3_north).
Q4   The rows stand 4.2 um from     minor    None: the port buffers fit,     ``make hold-classes`` and        passes
     the west edge beside the                and hold repair covers the      ``make port-timing`` on the
     descriptor pins, so their               inputs.                         square level, runs r29 and r30.
     port buffers have few rows.
Q5   At the offset of release 1.3   minor    The M8 and M9 straps are        The abstract writer's strap      passes
     the last VSS straps of M8               offset by 1 um on the square    check and sign-off's grid
     and M9 stood 1 um past the              level (section 13.9).           check, run r30.
     square core, and the M9
     straps of the two nets ended
     at different heights.
Q6   The 178.2 um die carries 16    minor    None needed: the drop is        Sign-off drop at the workload    passes
     VDD and 9 VSS bumps, so a               judged at these bumps.          and in MBIST of all groups,
     cell lies up to 35 um from                                              run r30.
     the nearest bump of its rail.
Q7   Placed without its timing      serious  The placer places with its      Runs r26 (on ``ccc``) and        passes
     aim, the square layout's                timing aim, with the port nets  r29a and r29b; ``make
     same-flag gate enables read             and the ``scan_en`` tree held   check-scan-links`` on the
     -85.4 ps after the tree and             from its repair (record r26).   square level.
     a scan-in link missed hold
     in shift by 0.83 ps.
Q8   The macros cover more of the   minor    None: the clusters stand on     The spare count of ``make        passes
     square core, so the spare               the same grid, and every free   cell-count``, run r30.
     grid keeps 29 clusters (377             point keeps one.
     cells) against 43 (559).
E1   A clearing write lost the      serious  A write to ``REJECT_COUNT``     The release 1.5 cases of the     passes
     rejections taken between the            subtracts the written value,    bench: a rejection between a
     read and the write, about 40            and a write to ``REJECT_LOG``   read and its write-back, and
     ``clk`` cycles or more apart:           clears it only when its data    one on the write's own edge,
     software read 5, then 0.                equal the register (interface   for both registers.
                                             specification, section 5.1).
E2   Stitching the new flops into   serious  The new flops are spread over   The ECO's chain report (12       passes
     the two chains beside the               all twelve chains, each chain   chains of 1,233 or 1,234
     register file made chains of            taking them while it is the     flops on both levels), ``make
     1,248 and 1,249 flops against           shortest (ECO scan stage).      check-scan-shift`` and ``make
     1,226, beyond the 10-flop                                               check-scan-links`` on both ECO
     balance.                                                                layouts.
E3   The registers were listed      minor    Both are read-write, with the   The register map and field       passes
     read-only but cleared by a              write rules of E1.              table of the interface
     write, so a saturated count                                             specification, and the bench's
     stayed until a core reset.                                              write cases.
E4   Memory and AXI errors          minor    Statuses 2 to 7 alone are       The bench cases with statuses    passes
     (statuses 8 to 10) were                 counted and logged.             8, 9 and 10, which leave both
     counted and overwrote the                                               registers as they were.
     log, and counted twice
     across the error counters.
E5   A take flop gated by           minor    The take flop is on the free    The bench case of a rejection    passes
     ``res_valid`` stayed at 1               clock, and only the capture     taken as the last result of a
     with its clock stopped after            register is enabled by          burst, then an idle gap,
     the last result of a burst,             ``res_valid``.                  counted once; the own mutant
     so one take counted every                                               with a gated take flop.
     cycle.
===  =============================  =======  ==============================  ===============================  ======

3 Model findings and cases
==========================

The protocol and pipeline models of the ordering rules (the *Samaipata-CCC
specification*, section 16) found two faults in the architecture that
neither review had shown. They are listed below in the form of section 2.

===  =============================  =======  ==============================  ===============================  ======
ID   Failing case                   Sev.     Fix                             Covered by                       State
===  =============================  =======  ==============================  ===============================  ======
M1   Two tagged segments missed     serious  The context is fetched first    ``misses``: five segments that   passes
     both their context and their            and the STag on the replay,     miss both with every read
     STag. Each took one fill                and a segment never holds one   response held, never more than
     buffer for its context read             fill buffer while it waits for  four reads open, all complete
     and waited for a second while           another (section 6.2).          once released. The same with
     every buffer was held, and                                              two connections on one STag.
     the table wedged (protocol
     model).
M2   A fill operation wrote an      serious  The install is an action of     ``stag``: segments offered       passes
     STag tag at E2 and left the             its own, which never parks and  right behind the fill. Fills of
     pipeline when its segment               makes every write whatever its  its set no longer evict the
     parked again, before its data           owner's replay does (section    parked segment's context, which
     write at E3. A lookup then              6.3).                           the run checks (section 6.2).
     hit the new tag and read data
     that had never been written
     (pipeline model).
===  =============================  =======  ==============================  ===============================  ======

Each model also has a variant for each rule with that rule dropped, and the
counterexample of every variant became a directed case of the testbench.
The design must pass each of them. The cases are listed below.

====  ==============================  ==============================================================
Case  Rule dropped                    Run and sequence
====  ==============================  ==============================================================
P1    eviction entry reserved before  ``flush``: four dirty lines of a set, a ``FLUSH_CONN`` of one
      issue (rule 4)                  of them and misses that need dirty victims, with
                                      ``m_axi_awready`` and ``m_axi_bvalid`` held low
P2    read waits for B (rule 5)       ``flush``: with reads answered at once and writes late, a
                                      segment of each evicted connection sent as soon as its write
                                      address appears, and streams over more connections of one set
                                      than it has ways
P3    one fill per STag (rule 3)      ``stag``: two connections miss one STag back to back, then a
                                      new key and an invalidation
P4    stale STag fill installs        ``stag``: invalidation during a held fill, with the entry
      nothing (rule 7)                changed to ``LENGTH`` 0 and to a new key
P5    victim never in use (rule 1)    ``misses``: fills of one set returned together, so that they
                                      replay in consecutive slots among hits of that set. Only
                                      results and the memory image are checked, because the ports do
                                      not show the victim.
P6    STag data at E3 (rule 2)        ``stag``: segments of another connection and of the same one
                                      offered from 2 cycles before to 9 cycles after the STag read
                                      response, also after an invalidation with a changed entry
P7    same-connection bypass          ``backpressure``: segments of one connection 2, 4 and 6 cycles
      (section 4)                     apart, cached and behind a fill, and a ``FLUSH_CONN`` right
                                      behind two segments of its connection
P8    context read waits from the     ``flush``: with reads answered at once and writes late,
      victim's tag read (rule 5)      ``FLUSH_CONN`` of a dirty connection met by a stream of its
                                      segments
====  ==============================  ==============================================================

4 Budgets that held
===================

The first review also recomputed the core size (about 247 um x 123 um at
56% utilization), the fit of both macro rows with 10 to 12 um pin channels,
the pin count of every edge against the M4 and M5 track pitch, the tag path
(about 580 ps against about 1,020 ps), the data path (about 670 ps) and the
MBIST time (about 5,100 cycles against 40,000). They held, and stand as
estimates in the specification, sections 13 and 14, until synthesis and
placement measure them.

5 State
=======

A row passes when its covering runs have passed on the design. Every
testbench run named above, model cases included, passed in the sign-off
bench check (Verilator) and in the simulator on the RTL with a table depth
of 32, before its freeze. Both models pass (the *Samaipata-CCC
specification*, section 16). Sign-off runs the testbench again on the
frozen RTL and on the netlists.

The stuck-tag write back of row S4 was added after RTL freeze, in commits
``11ba7f0`` and ``78c24e0``. On the second all 12 runs passed in the
simulator and in the sign-off bench check, with 98.7% line and 97.5%
branch coverage and 28 of 30 and 19 of 20 mutants caught, the same
survivors as at freeze. The ``ecc`` run fails on the RTL before the
change, its two-line case also fails on a copy whose action invalidates
every stuck word, and its full-buffer case on a copy that issues the
correction without a free eviction entry. The placed netlist of
``78c24e0`` was proved equal to its RTL. The protocol model
holds the write back as a rule of its own and passes (commit ``00ca782``).

The rows that waited for the layout were closed by the whole sign-off at
RTL freeze (run r06, ``make signoff`` from a clean checkout of commit
``d4505ea``). The runs that closed them are listed below.

=====  ====================================================================
ID     Run that closed the row
=====  ====================================================================
R6     gate-level bench runs on the synthesized and final netlists from
       three random starts and from all ones (gatesim, 24 of 24), and the
       four-state reset simulation (``make check-reset-sim``); the same on
       each level of runs r38 and r39
R12    the sign-off constraint check in ``shift`` and ``capture`` (sdc, 39
       of 39, and 39 of 39 on each level of runs r38 and r39)
R13    the sign-off clock check (clocks, 26 of 26, clock slew 23.5 ps) and
       the macro clock offsets of ``make check-clock-latency`` (worst 20.5
       ps); in release 1.2, where each macro's gate drives its pin, clocks
       26 of 26 with a clock slew of 26.2 ps, and every macro clock offset
       within its window (run r17); in runs r39 (``ccc``, ``ccc_sq``) and
       r38 (``ccc_m14``) clocks 26 of 26 with a clock slew of 28.1, 50.5
       and 46.0 ps, every macro clock offset within its window, and every
       clock pin at 45.4, 50.6 and 46.0 ps or less at TT (``make
       check-clock-pins``)
R14    routed setup slack of 187.3 ps at the macro pins
       (``make check-macro-slack``, an estimate on typical-only SRAM views);
       141.1, 134.6 and 125.3 ps at worst on ``ccc``, ``ccc_sq`` and
       ``ccc_m14`` (runs r39 and r38)
S6     routed setup and hold in ``capture`` at SS, TT and FF (slack, 90 of
       90, hold +3.9 ps); in runs r39 and r38 slack 90 of 90 with hold in
       ``capture`` at +4.63, +4.80 and +4.48 ps on ``ccc``, ``ccc_sq`` and
       ``ccc_m14``, and every path from ``scan_en`` timed (``make
       scan-en-timing``)
G1     routed setup slack of the macro gate enables at SS, 228.9 ps at
       worst, 344.3 ps on the paths from a tag macro's read (``make
       check-macro-slack``, run r17); sign-off slack in ``func`` and
       ``mbist`` at SS, TT and FF (run r17); at 1.0 GHz 110.5 ps at worst
       and 172.4 ps from a tag macro's read (run r20), and 141.1 ps at the
       gate enables on ``ccc`` (run r39)
G2     ``make check-timing-model``: every port of the SS, TT and FF models
       within its bounds, the largest difference +0.04 ps on the optimistic
       side (run r20), and every port within its bounds on each level of
       runs r39 and r38
G3     setup after the tree on the same-flag gate enables -113.0 ps against
       -509.6 ps (runs r18 and r19d), and 1,444 against 2,358
       setup-repair cells (runs r19a and r19b)
G4     sign-off hold in every mode at SS, TT and FF, +0.26 ps at worst, the
       flow's final figure (run r20); +4.63, +4.80 and +4.48 ps on ``ccc``,
       ``ccc_sq`` and ``ccc_m14`` (runs r39 and r38)
G5     ``make own-runs``: ``credit_gaps`` 2.00 cycles in both windows with 77
       cycles of both credit returns, ``inval_take`` clear at all 64 offsets
       with a take in the action's cycle at 4; ``make mutants-own`` 20 of 20
       at the time, the two mutants caught by those runs (hit interval 8.00
       cycles, and ``INVAL_BUSY`` still set at offsets 26, 29 and 34); 45
       of 45 in release 1.7
Q1     ``make check-floorplan LEVEL=ccc_sq``: tags beside data for all four
       ways, every facing pair, edge rows of 4.21 um and more (runs r30 and
       r39)
Q2     no setup endpoint under +60 ps in any path class on the routed
       square layout, and macro gate enables at +120.5 ps at worst
       (``make check-macro-slack``, run r30); macro paths at +134.6 ps at
       worst (``make check-macro-slack``, run r39)
Q3     routed overflow of 0 gcell edges on the plan of Q1 against 39 and 9
       for three stacked rows (run r28)
Q4     descriptor inputs at +100.2 ps setup and +9.6 ps hold at FF
       (``make port-timing``, run r30), port inputs at +8.47 ps (``make
       hold-classes`` on sign-off's parasitics, run r31); port inputs at
       +6.13 ps (``make hold-classes``) in run r39
Q5     M9 straps of both nets of one height in the abstract, and sign-off's
       grid and LVS checks (7 of 7 each, runs r30 and r39)
Q6     sign-off drop of 0.70% and 0.80% at the workload and 1.10% and 1.32%
       in MBIST of all groups (run r30); 0.70% and 0.80% at the workload and
       1.02% and 1.25% in MBIST in run r39
Q7     same-flag gate enables above +60 ps after the tree, with 3,446
       setup-repair cells added by the placer and 603 after the tree, of
       which the layout keeps 3,548 (1,754 without the aim), and every scan
       link at +5.23 ps or more in shift (runs r29b and r30, record r29,
       section 4); every scan link at +7.83 ps or more in shift (``make
       check-scan-links``, run r39)
Q8     377 spare cells in 29 clusters on the square level (``make
       cell-count``, runs r30 and r39)
=====  ====================================================================

6 Memory derivative ccc_m14
===========================

6.1 Findings
------------

The architecture of ``ccc_m14``, the 14-macro derivative of release 1.6,
was reviewed against the requirements, the released RTL and specification,
and the LEF and Liberty views of the ``fakeram_256x128``. The review looked
for failures in operation, at the limits and at mode changes, and against
the budgets. It found four serious faults, each fixed in the
*Samaipata-CCC specification* before the layout. Their IDs are those of
that review and stand apart from the model findings M1 and M2 of section
3. Each is listed below in the form of section 2.

===  =============================  =======  ==============================  ===============================  ======
ID   Failing case                   Sev.     Fix                             Covered by                       State
===  =============================  =======  ==============================  ===============================  ======
M1   Each macro clock gate stood    serious  The gate stands beside its      ``make check-clock-pins``:       done
     beside the tree buffer that             macro's clock pin and is fed    every clock pin of the gates,
     drives it, up to 80 um from             by a leaf buffer of its own     the macros and the latches at
     its macro. An ``ICGx4``                 beside it, on the net that      most 60 ps at TT on sign-off's
     driving the 25 fF macro pin             gives the macro its clock       parasitics. ``make
     and about 12 fF of that wire            advance (section 13.11).        check-macro-slack`` on the gate
     gave about 72 ps of slew at                                             enables. Runs r37 and r38.
     TT against 60 ps, and the
     gate's enable, ``ccc``'s
     worst macro endpoint (+110.5
     ps at 1.0 ns), lost about 80
     ps.
M2   The tall macros were turned    serious  Enables, address and clock      ``make check-macro-slack`` by    done
     so that their read data faced           face the logic and read data    pin group in each trial
     the logic. The limiting paths           lies at the far end, with the   floorplan, run r34.
     are the enables and addresses           tags beside the enable pins.
     from the issue stage, and               Facing pairs stand in mirrored
     read data has about 60 ps               orientations with their pins
     more slack. With the macros             on the M4 track grid (section
     along an edge, the enable,              13.11).
     address and clock pins ended
     about 85 um from the logic,
     leaving about 25 ps against
     60 ps.
M3   A south row of four tall       serious  The tall macros stand under     The floorplan study places and   done
     macros stood between                    the north edge, east of the     routes this plan beside at
     ``ccc``'s AXI pins and the              APB and test pins, as the       least two others and compares
     logic, with two channels 84             first trial plan, and the       overflow, wire length and the
     um deep in place of the four            south edge is open onto the     AXI, tag-to-enable and
     that the AXI write pins face.           logic (section 13.11).          read-data paths, run r34.
     ``ccc``'s worst setup path
     starts at ``m_axi_awready``
     (+31.3 ps at 1.0 ns), and
     about 42 um more wire takes
     it below zero. Channel mouths
     with AXI pins overflowed in
     the square level's study.
M4   The floorplan chose the BIST   serious  The four groups keep            The ``mbist`` run with the       done
     controller groups, but                  ``ccc``'s members at the        BIST note's three sequences
     ``BIST_CTRL``,                          registers and pins (section     (all groups over APB, one group
     ``BIST_STATUS`` and                     11.1).                          over APB, the test pin) on the
     ``test_bist_done`` name four                                            derivative. ``make
     groups. With one controller                                             bist-faults``: a stuck-at fault
     for all four context data                                               in each of the 14 macros alone
     macros, a start of ``0xF``                                              shows on its own ``BIST_FAIL``
     left one done bit at 0,                                                 bit.
     ``test_bist_done`` never
     rose and the tester timed
     out.
===  =============================  =======  ==============================  ===============================  ======

The rows marked done ran as named: in run r37 ``make check-clock-pins``
read 47.8 ps at worst over the 14,910 clock pins of ``ccc_m14`` (a result
buffer clock gate; the macro gates and macros at most 43.1 ps) and ``make
check-macro-slack`` 122.4 ps at the gate enables; run r34 compared the
four trial plans; the ``mbist`` run with its three sequences and ``make
bist-faults`` (14 of 14 macros on their own bit) pass in CI. The layout of
run r37 is signed off with its record and the release bars (record r37).
On the layout of run r38 ``make check-clock-pins`` read 46.0 ps at worst
over 15,037 clock pins (a scan lockup latch; the gates at most 38.9 ps and
the macros 42.7 ps) and ``make check-macro-slack`` 125.3 ps at worst,
and the layout is signed off with its record and, in run r39, with the
release bars.
Run r35 had read 43.5 ps and 140.3 ps on a layout whose constraints
lacked the doubled derate of the 256x128 macros, and was not signed off.

6.2 Minor items
---------------

The review also found the minor items below.

==============================  ==============================  ===============================  ======
Item                            Fix                             Covered by                       State
==============================  ==============================  ===============================  ======
The ``[frozen]`` table kept     The M9 straps are added to the  Sign-off's frozen check against  done
pins, pin order and outline,    table, since the NIC's bumps    ``ccc``'s database, runs r35,
but not the M9 straps           land on them.                   r37 and r38.
A flipped macro's M4 pins can   The origin of a flipped macro   Routing of the trial plans, run  done
leave the track grid            is chosen for its orientation   r34, and sign-off's DRC, runs
                                (section 13.11).                r37 and r38.
The released RTL was frozen,    The freeze is lifted, and       Every level laid out from        done
and the derivative needs a      every level is laid out from    ``rtl/`` and signed off, run
parameter in it                 ``rtl/`` (section 13.1).        r38.
==============================  ==============================  ===============================  ======

6.3 Budgets that held
---------------------

The review recomputed the budgets below, and they held. The macro area
stays 10,534 um2, so 56% starting utilization gives ``ccc``'s outline. The
drop analysis takes 8.0 mW for each 256x128 macro, the same total of 63.0
mW. March C- time per group stays about 5,200 cycles, since the word
count is unchanged. The tag-to-enable path stays short with the tags
beside the enable pins.

6.4 State
---------

The runs that cover these rows are named in each row, and the checks are
those of section 15.7 of the *Samaipata-CCC specification*.
