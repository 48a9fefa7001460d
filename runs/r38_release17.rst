.. ===========================================================================
.. r38_release17.rst : release 1.7 layouts and sign-off of every level
.. ===========================================================================

================================================================================
Runs r38 and r39: release 1.7, the mended RTL laid out and signed off everywhere
================================================================================

1 What was run
==============

Release 1.7 mends seven function faults of release 1.6 in ``rtl/`` and
times ``scan_en`` in the ``capture`` mode (section 3). The mends touch the
FPDU unit, the mode controller, the in-flight table and the issue stage,
so no ECO on a released database was attempted: every delivered level was
laid out again from the RTL with the flow as it stands, and the release
1.5 ECOs of ``ccc`` and ``ccc_sq`` were replaced by these layouts. ``ccc``
and ``ccc_sq`` take ``design_ccc.json`` (two 256x64 context data macros a
way) and ``ccc_m14`` ``design.json``.

Run r38 built the three layouts in three clean clones of commit
``29a641b``, one a level, each with an empty build folder, at four router
threads; the clone of ``ccc_m14`` took a copy of ``ccc``'s build, whose
DEF its frozen table reads. Each level was signed off with ``--record`` in
its own clone, the three side by side at four threads:

.. code-block:: text

   make finish views check-floorplan LEVEL=ccc ROUTER_THREADS=4 SYNTH_THREADS=4
   make signoff-level LEVEL=ccc SIGNOFF_FLAGS="--record -j 4"
   # the same for ccc_sq and ccc_m14, each in its own clone

All three ended in SIGNOFF PASS, but two project checks failed on ``ccc``
and ``ccc_sq``. ``make check-macro-gate`` did not elaborate, because its
bench named the second context data macro of each way where the 64-bit
organization of ``rtl/`` does not put it (under ``g_narrow``); the bench
was mended in ``26457b6``. ``make check-clock-pins`` found 6 clock pins
of ``ccc`` and 7 of ``ccc_sq`` above 60 ps at TT, all clock gates (up to
101.9 ps at ``u_ctx_data6``'s macro gate and 88.9 ps at ``u_issue``'s T
gate on ``ccc``, 61.8 to 67.3 ps on ``ccc_sq``). ``make clock-slew``
traced them to a BUFx4 leaf of the free tree that drove 188 um of wire:
the macro clock step had hung two macro gates, about 70 um away, on the
leaf whose arrival gives their advance, and the leaf's other gate sat
beside it on the same slow net. In ``b960f99`` each macro gate of ``ccc``
and ``ccc_sq`` takes its clock from a BUFx12 of its own placed at the tree
buffer, so that the long wire hangs on that buffer and the leaf net stays
short. ``ccc_m14``, whose own buffers stand beside its gates, rebuilt
byte for byte with the changed script. ``ccc_m14``'s record rows were
committed (``2a33c17``).

Run r39 built ``ccc`` and ``ccc_sq`` again, in clean clones of
``f554812``, and signed each off with ``--record``; their rows were
committed (``4bbe550``, ``c3f2bad``) and pulled into the clones, which then
ran ``--release``. ``ccc_m14`` ran ``--release`` in a clean clone of
``f554812`` against its r38 record. Power and drop in BIST were measured
on each final layout with ``make signoff-mbist-power``.

=========================  =====  ==================  ====================================
Run                        Run    Verdict             Checks
=========================  =====  ==================  ====================================
``ccc`` --record           r38    SIGNOFF PASS        28 passed; clock pins and macro gate
                                                      bench failed, layout replaced
``ccc_sq`` --record        r38    SIGNOFF PASS        28 passed; the same
``ccc_m14`` --record       r38    SIGNOFF PASS        29 passed; every project check passed
``ccc`` --record           r39    SIGNOFF PASS        28 passed
``ccc_sq`` --record        r39    SIGNOFF PASS        28 passed
``ccc_m14`` --release      r39    SIGNOFF PASS        30 passed, the record among them
``ccc`` --release          r39    SIGNOFF PASS        29 passed, the record among them
                                                      (every recorded figure within bounds)
``ccc_sq`` --release       r39    SIGNOFF PASS        29 passed, the record among them
                                                      (every recorded figure within bounds)
=========================  =====  ==================  ====================================

In every run of r39 the project checks (``make checks``, run first by each
``make signoff-level``) passed and each bad input failed as expected, and
``make check-clock-pins`` and ``make scan-en-timing`` passed after
sign-off, with their bad inputs failing.

Lines of the three ``--release`` runs of r39 (sign-off's log, its report
and the two checks that follow it):

.. code-block:: text

   PASS  slack        90 of 90 items passed, 981 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS clock_pins 15118 clock pins at most 60 ps at TT, worst 45.4 ps at gate u_regs.u_ecc_log_gate.u_icg/CLK
   PASS scan_en_timing setup at SS and hold at FF in capture
     ccc setup/func/SS: 0.032292 ns (at least 0), m_axi_awready to u_miss.u_w_gate.u_icg/ENA
     ccc hold/func/FF: 0.004925 ns (at least 0), scan_in[10] to u_inflight.g_entry[30].desc_q[113]$_SDFF_PP0_/SI
     ccc hold/capture/FF: 0.004631 ns (at least 0), u_mem_array.u_ctx_tag3.test_addr[0]$_DFF_P_/QN to u_mem_array.u_
   PASS  slack        90 of 90 items passed, 998 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc_sq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS clock_pins 15125 clock pins at most 60 ps at TT, worst 50.6 ps at latch scan_lockup_3/CLK
   PASS scan_en_timing setup at SS and hold at FF in capture
     ccc_sq setup/func/SS: 0.08075 ns (at least 0), m_axi_awready to u_miss.g_evict[1].state_q[1]$_SDFFE_PP0P_/D
     ccc_sq hold/func/FF: 0.004801 ns (at least 0), u_issue.t_desc[68]$_DFF_P_/QN to u_stag.r_to_len[12]$_DFF_P_/D
     ccc_sq hold/capture/FF: 0.004801 ns (at least 0), u_issue.t_desc[68]$_DFF_P_/QN to u_stag.r_to_len[12]$_DFF_P_/D
   PASS  slack        90 of 90 items passed, 1013 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ccc_m14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS clock_pins 15037 clock pins at most 60 ps at TT, worst 46.0 ps at latch scan_lockup_3/CLK
   PASS scan_en_timing setup at SS and hold at FF in capture
     ccc_m14 setup/func/SS: 0.068646 ns (at least 0), m_axi_wready to u_miss.g_evict[0].state_q[1]$_SDFFE_PP0P_/D
     ccc_m14 hold/func/FF: 0.004484 ns (at least 0), u_stag.tag_wdata_q[56]$_SDFF_PP0_/QN to u_mem_array.u_stag_tag1.
     ccc_m14 hold/capture/FF: 0.004484 ns (at least 0), u_stag.tag_wdata_q[56]$_SDFF_PP0_/QN to u_mem_array.u_stag_tag1.

2 The three levels
==================

The figures are sign-off's on the record run of each delivered layout
(r39 for ``ccc`` and ``ccc_sq``, r38 for ``ccc_m14``), unless a project
check is named.

=====================================  =================  =================  =================
Figure                                 ``ccc``            ``ccc_sq``         ``ccc_m14``
=====================================  =================  =================  =================
Setup at SS, func and mbist            +32.3 ps           +80.8 ps           +68.6 ps
Hold at FF, worst mode                 +4.63 ps           +4.80 ps           +4.48 ps
``scan_en`` hold at FF in capture      +1.9 ps            +9.4 ps            +18.2 ps
(``make scan-en-timing``)
Clock skew / port skew                 49.7 / 26.2 ps     63.8 / 26.4 ps     55.4 / 27.5 ps
Clock slew, sign-off (flops, latches)  28.1 ps            50.5 ps            46.0 ps
Every clock pin at TT (check)          45.4 ps, a gate    50.6 ps, a latch   46.0 ps, a latch
Power at the workload, TT              80.32 mW           80.40 mW           78.98 mW
Cell energy per cycle                  7.97 pJ            8.02 pJ            7.54 pJ
Standard-cell area                     9,720.3 um2        9,704.0 um2        9,687.8 um2
Cells: synthesized / placed            47,120 / 54,347    47,120 / 55,155    47,388 / 54,831
Hold-repair cells (cell-count)         1,160              868                1,126
Wire length                            652,072 um         670,828 um         694,803 um
Gcell edges over adjusted capacity     2                  0                  1
Static drop at the workload            VDD 1.08%,         VDD 0.70%,         VDD 1.19%,
                                       VSS 1.20%          VSS 0.80%          VSS 0.91%
Power and drop in BIST                 114.91 mW,         115.34 mW,         111.18 mW,
                                       1.46% / 1.60%      1.02% / 1.25%      1.96% / 1.29%
Macro paths (check-macro-slack)        +141.1 ps          +134.6 ps          +125.3 ps
SLVT share (check-slvt)                8.30%              3.66%              2.15%
Scan chains; links at FF               1,244-1,245;       1,244-1,245;       1,238-1,239;
                                       +6.87 ps           +7.83 ps           +8.80 ps
MBIST cycles (bench)                   6,652              6,652              6,652
Mutants (sign-off), control            93.3%, 90.0%       93.3%, 90.0%       96.7%, 90.0%
=====================================  =================  =================  =================

Synthesis gives 47,120 cells on ``ccc`` and ``ccc_sq`` against 45,944
for the patched RTL of release 1.5, and 47,388 on ``ccc_m14`` against
45,590 in release 1.6; the cells that each mend adds were not counted
apart. ``INFLIGHT_DEPTH`` stays 32, the depth that comes nearest 50,000
cells.

3 Function mends and their tests
================================

Each fault was reproduced by a directed test in ``tests/directed`` before
its mend. ``make directed`` runs the nine tests on ``rtl/`` at both
context data widths (18 runs, each BENCH PASS), and ``make
directed-before`` runs them on the RTL of ``81b13a8``, release 1.6's last
design commit, with today's testbench (18 runs, each BENCH FAIL). The
tests of the faults other than the next FPDU start run there with the
NEXT_FPDU mend applied, since every result of that RTL fails the FPDU
check, so each fails on its own fault. Both run in CI. The commit of each mend gives the fault, cause and mend in
full.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause and mend
     - Test, on 81b13a8 / on rtl/
   * - ``NEXT_FPDU`` one marker short (``ab64699``)
     - The count took phase plus size over 512, leaving out that each
       marker pushes the rest of the FPDU on. Now m = floor((o + b - 4) /
       508), from an 8-bit sum and two compares in R and a 7-bit compare in
       C1, no divider and no new stage.
     - ``fpdu_markers``: 0x2240 for 0x2244, 1,230 of 2,064 results wrong /
       pass
   * - ``NEXT_FPDU`` without the CRC field when ``CRC_EN`` is 0
       (``ab64699``)
     - The size without the field was selected by ``crc_en``. The size now
       always holds it.
     - ``fpdu_no_crc``: every result 4 octets short / pass
   * - ``FLUSH_BUSY`` 0 while a ``WAY_DISABLE`` or BIST flush waits
       (``2f490ab``)
     - ``flush_busy`` left out a waiting ``req_way`` or ``req_bist``. It
       now takes every waiting request.
     - ``flush_busy_wait``: 0 during March C- and for a cycle between two
       flushes / pass
   * - ``FLUSH_CONN`` starves under sustained misses (``d4cf1b7``)
     - A flush entry needs a free eviction entry, and a waiting fill took
       each one first. The next free entry is now kept for a waiting flush,
       fills rotate among their buffers, and a replay that lost a slot to a
       fill goes first in the next. Bound in specification 6.5.
     - ``flush_conn_progress``: still busy after its bound (and after
       30,476 cycles) / pass
   * - Status 8 for single tag errors in both caches (``5fe3b5b``)
     - Only the context set was corrected, and any error on the replay
       counted as seen again. Both sets are now corrected together, and a
       per-entry record keeps which caches were rewritten.
     - ``tag_double_correct``, ``tag_fresh_error``, ``tag_rewrite_error``:
       status 8, ``ECC_UNCORR`` +1 / pass
   * - Tagged misses livelock with one or two context ways (``19946f7``)
     - The context of a segment parked on its STag fill could be chosen as
       victim. Such a segment now holds its way until it issues again.
     - ``tagged_few_ways``: no result 6,000 cycles after the segments /
       pass
   * - ``FLUSH_BUSY`` 0 before an earlier eviction of the connection has
       its B (``d92204b``)
     - ``flush_conn_busy`` left out an open eviction entry of the
       connection. The flush's action now marks it, and the mark holds
       ``FLUSH_BUSY`` until its B.
     - ``flush_conn_writeback``: 0 eleven cycles after the write / pass
   * - ``scan_en`` timed in no mode (``4a19956``)
     - Every mode held it by case analysis. The ``capture`` mode now leaves
       it free, so sign-off times it from the port on the 10 ns test clock.
     - sign-off's ``capture`` mode; ``make scan-en-timing`` (section 2)

4 Mutants and equivalence
=========================

``make mutants-own`` catches all 45 own mutants in CI: 28 of earlier
releases and of the FPDU mend, 16 of the other mends, and one written for
sign-off's surviving control mutant 97 (``fix_req_set`` stuck at 0, the
tag correction record never written), which ``tag_rewrite_error`` now
catches. Sign-off's mutant check passed on every level. Its surviving
mutants are:

- survivor 0 (all levels), ``wake_fill[fill_buf_q]`` stuck at 1 in the
  logic of an entry's forced status: judged equivalent by reading, since
  ``ccc_miss`` raises ``wake_fill_err`` of a buffer only with its
  ``wake_fill`` (``f_wake_err`` implies ``f_drop``); not proved.
- survivor 24 (``ccc`` and ``ccc_sq``), a macro gate's test enable
  inverted: it acts in scan shift alone, which the RTL bench never
  enters; the gate-level macro gate check was not run on this mutant.
- control survivor 99, ``rst_n`` stuck at 0 in the context tag gate's
  enable: not read.

The project's equivalence proof of ``ccc_m14``'s placed netlist (``make
equiv``) first ended INCONCLUSIVE on this RTL (exit 2, no relation
between the registers found, 373 registers without a partner), and naming
the reset did not change it. With the synthesis stages given as hints
(``f8e532a``, ``9cdf1a8``) it is EQUIVALENT in about a minute, in CI too.
Sign-off's own ``equiv`` and ``rtl`` checks passed on every level.

5 Not finished or not checked
=============================

- Sign-off 1.6d's clock slew item counts flop and latch clock pins alone
  (14,938 of ``ccc``'s 15,118); ``make check-clock-pins`` stands in for
  the clock gates and macros (``signoff/pending``).
- The flush bound of specification 6.5 is derived, not proved.
- ``make port-timing``, ``make check-macro-slack`` and the scan link check
  read the flow's own extraction; the clock pins, ``scan_en`` paths and
  hold classes are timed on sign-off's parasitics.
- ``scan_en``'s worst hold in capture on ``ccc`` is +1.9 ps, inside the
  8 ps uncertainty that sign-off already applies.
- The ECOs of release 1.5 were not rebuilt or signed off again; they run
  at ``81b13a8``.
- The rows of r38 and r39 in the run table give the flow's own final
  slacks; the figures above are sign-off's.
