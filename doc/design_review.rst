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
to S6. Every fix is part of the *Samaipata-CCC specification*, and the
rules and sections named below are that document's. Later work that changes the architecture is reviewed the same
way, and its findings are added here.

A serious fault gives a wrong result, loses data, hangs the block or
misses a limit in ordinary use. A minor fault needs an error outside the
block to show, or is a wrong statement or constraint that sign-off would
have caught.

2 Findings
==========

Each finding is listed below with the test or run that covers it. A name
such as ``stag`` is a run of the testbench (``+test=stag``).

===  =============================  =======  ==============================  ===============================  ======
ID   Failing case                   Sev.     Fix                             Covered by                       State
===  =============================  =======  ==============================  ===============================  ======
R1   An STag fill wrote its tag at  serious  An STag fill writes its data    ``stag``: two connections on     passes
     E2 and its data only at E7. A           at E3, in the STag data         one STag across its fill.
     lookup two cycles behind hit            macros' free write slot (rule   Pipeline model.
     the new tag and read the                2).
     evicted entry's base, key and
     protection domain.
R2   Two connections missed on one  serious  An STag miss waits for an       ``stag``: two misses on one      passes
     STag and each fill installed            outstanding fill of its STag,   STag, then an invalidation.
     a copy. After an invalidation           and a fill that finds its STag  Protocol model.
     the second copy still passed            present installs nothing (rule
     the key check.                          3).
R3   A descriptor loaded on the     serious  The descriptor register is      Hit latency in every run with    passes
     wrong phase, or one that lost           loaded only before a granted    hits, ``misses`` included.
     its slot to a replay or fill,           slot, so every hit takes 6
     took 7 to 10 cycles, and the            cycles. Repeaters fit inside
     spare cycles were already               stages (section 3).
     given to repeaters.
R4   Four output credits just       serious  A 6-entry output buffer         ``workload``: hit interval.      passes
     covered the 8-cycle credit              (section 5).                    ``backpressure``.
     loop. One more register made
     the loop 10 cycles and the
     hit interval 2.5 cycles.
R5   Each segment of one            serious  The successor issues in its     ``workload``: same-connection    passes
     connection waited for its               own slot and takes the newest   interval and hit latency.
     predecessor's write-back, so            context from the C2 or          Pipeline model.
     its latency grew by 4 cycles            write-back register (section
     a segment and the latency               4).
     figure failed.
R6   The tag macros came up with    serious  An initialization walk          ``mbist`` during traffic.        open
     words that decoded as valid,            invalidates every tag after     Four-state reset simulation.
     dirty lines, and a BIST start           reset and after BIST, and a     Gate-level runs from random and
     during traffic overwrote                BIST start drains the block     all-ones starts.
     dirty contexts.                         first (sections 8 and 11).
R7   A tag word with a stuck or     serious  One rewrite and replay, then    ``ecc``: double error and        passes
     uncorrectable bit was                   the word is written invalid,    repeated single error in a tag
     corrected and replayed                  the segment returns status 8    word.
     forever. Its set's                      and the error is logged. Ways
     connections waited behind it            can be disabled (section 7.2).
     until the table filled and
     the port hung.
R8   After a core reset, a reused   serious  The AXI interface is reset      ``resets`` with reads            passes
     read ID received the response           with ``rst_n``, and a core      outstanding. Integration notes,
     of a read issued before the             reset loses dirty contexts      section 2.
     reset and installed the wrong           (section 8).
     context.
R9   With the write channel         serious  Fill and flush operations       ``flush`` with                   passes
     stalled, a fill with a dirty            reserve an eviction entry       ``m_axi_awready`` and
     victim issued while the                 before they issue (rule 4).     ``m_axi_bvalid`` held low.
     eviction buffer was full, and
     the victim was lost.
R10  Victim words went to memory    serious  Victim words pass through the   ``ecc``: single error in a       passes
     without correction, so a                R syndrome and the C1           dirty line, then its eviction.
     single flipped bit became               correction, and an
     permanent.                              uncorrectable victim is logged
                                             (rule 8).
R11  A fill whose read response     minor    Nothing is installed and the    ``flush``: error responses on a  passes
     was an error installed the              segment returns status 9.       read and on a write.
     returned data.                          Write errors are counted and
                                             logged (rule 8).
R12  APB ports had 40% of the       minor    APB ports keep 45% in every     Shift and capture constraints,   open
     period in shift mode, against           mode (section 9).               sign-off constraint check.
     45% in the limits.
R13  Macro clock pins of 25 fF on   serious  Each facing pair has its own    Clock tree report and sign-off   open
     register-tree leaves raised             clock buffer at the clock end   clock check. Open until the
     leaf slew from about 49 ps to           of its channel, with no port    tree is built.
     99 ps at the typical corner,            register on its branch
     over the 60 ps limit, and               (section 12.3).
     delayed the port registers
     there.
R14  The macro pin side was stated  minor    Both rows stand R0 and MY with  Placed and routed timing of the  open
     wrongly, and pins about 40 um           the tag read data and data      macro paths with 60 ps of
     from the band had no wire in            enables facing the band, and    slack. Open until routing.
     the budget.                             40 ps of far-end wire is
                                             budgeted (sections 13 and 14).
S1   A younger segment of a         serious  A parked segment advances no    ``backpressure``: burst on one   passes
     connection hit and advanced             context. Younger segments of    connection with a miss inside.
     the context while an older              its connection are held in the  ``stag``. Pipeline model.
     one, which had missed only              table before they issue (rule
     the STag cache, was parked.             3, section 6.1).
S2   A BIST start or a write of     serious  Both run the whole-cache flush  ``mbist`` and ``flush`` with     passes
     ``WAY_DISABLE`` invalidated             first and wait for the last B   dirty lines, memory image
     lines without writing the               response (rule 6).              checked at the end.
     dirty ones back.
S3   An STag invalidated while its  serious  The invalidation marks the      ``stag``: invalidation during a  passes
     fill was outstanding was                fill stale, and its segment     fill. Protocol model.
     installed by that fill, and             fetches the STag again.
     its segment was placed                  ``INVAL_BUSY`` covers earlier
     through it.                             results (rule 7).
S4   After a possibly dirty tag     serious  ``CTX_LOST`` is set, and every  ``ecc``: double error in a       passes
     word was written invalid, the           context miss returns status 10  dirty tag word.
     next miss of its connection             until software clears it. A
     filled an older context from            stuck dirty line is not first
     memory, and the connection              evicted with its corrected tag
     went on from it.                        (section 7.2).
S5   A segment that took an         serious  The C2 and write-back           ``ecc``: double error in a       passes
     uncorrectable context by the            registers carry an error flag.  context followed by segments of
     bypass re-encoded it, and the           A flagged context gives status  its connection.
     context was written back with           8 and is never written back
     valid check bits.                       (section 7.3).
S6   Scan capture clocks both       serious  A fourth timing mode,           Timing in mode ``capture`` at    open
     domains from ``clk``, but no            ``capture``, with both domains  both corners, in the layout
     timing mode timed the paths             on ``clk`` at 10 ns, timed for  flow and at sign-off. Open
     between them, so their hold             setup and hold at both corners  until routed timing.
     misses went unseen.                     (section 9).
===  =============================  =======  ==============================  ===============================  ======


3 Budgets that held
===================

The first review also recomputed the core size (about 247 um x 123 um at
56% utilization), the fit of both macro rows with 10 to 12 um pin channels,
the pin count of every edge against the M4 and M5 track pitch, the tag path
(about 580 ps against about 1,020 ps), the data path (about 670 ps) and the
MBIST time (about 5,100 cycles against 40,000). They held, and stand as
estimates in the specification, sections 13 and 14, until synthesis and
placement measure them.

4 State
=======

A row passes when its covering runs have passed on the design. Every
testbench run named above passed at seed 1 in Verilator on the RTL before
its freeze. Both models pass (the *Samaipata-CCC specification*, section
16). Sign-off runs the testbench again on the frozen RTL and on the
netlists.

The rows below stay open until the runs that cover them have been made.

=====  ====================================================================
ID     Run still to come
=====  ====================================================================
R6     the four-state reset simulation and the gate-level runs from random
       and all-ones starts
R12    the sign-off constraint check in ``shift`` and ``capture``
R13    the clock tree report and the sign-off clock check
R14    the placed and routed timing of the macro paths
S6     the routed timing in ``capture`` at both corners, in the layout
       flow and at sign-off
=====  ====================================================================
