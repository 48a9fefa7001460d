.. ===========================================================================
.. spec.rst : design specification of ccc
.. ===========================================================================

===========================
Samaipata-CCC specification
===========================

1 Design
========

Samaipata-CCC (``ccc``) is the iWARP connection context cache of a 400 Gb/s
RDMA NIC. The NIC carries two instances, one for each 200 GbE port. For every
received segment of an offloaded connection, the block finds the
connection's context, looks up and checks the STag of a tagged segment,
computes the MPA marker positions and the next FPDU start, and passes a
result to the placement engine. The updated context stays in the cache and
is written back to context memory when its line is evicted or flushed.

The block is one flat level, top module ``ccc``, in ASAP7 with 18
single-port SRAM macros. The specification asks for 850 MHz, and the block
runs at 1.0 GHz, a speed grade of the same function (section 14.8). Its
standard cells were first estimated at about 50,000, and the trial
synthesis of the RTL gave 44,533 (section 17). Two more levels carry the
same RTL: ``ccc_sq`` in a square outline (section 13.9) and ``ccc_m14``
with 14 macros in ``ccc``'s slot (sections 10.3 and 13.11). Every level is
laid out from the RTL (section 13.12). The block's ports, data words,
registers and the ordering seen at the ports are given in the
*Samaipata-CCC interface specification*. This document describes the
design behind them, its floorplan and clocking, and the budgets from which
its sizes were chosen.

The main figures are listed below against the specification's limits.

==================================  ==================  ==========  ================
Figure                              Design              Measured    Limit
==================================  ==================  ==========  ================
Core clock                          1.0 GHz (1.000 ns)              850 MHz at SS
Hit interval across connections     2 cycles            2.00        2 cycles
Segment interval on one connection  2 cycles            2.00        8 cycles
Hit latency                         6 cycles            6           8 cycles
Context cache                       4 ways x 256 sets
STag cache                          2 ways x 256 sets
In-flight table                     32 entries                      8 to 32 entries
Output buffer                       6 entries
BIST start to done                  about 6,200 cycles  6,592       40,000 cycles
==================================  ==================  ==========  ================

The hit latency is counted from the edge that loads the descriptor register
to the edge that loads the result port register. The measured figures are
those that the testbench printed in its ``workload`` and ``mbist`` runs
(seed 1, Verilator, in the sign-off bench check) on the RTL with a table
depth of 32, before its freeze. The BIST figure of that run includes the
flush of the dirty lines that its traffic left.

At 200 Gb/s a 1,500-byte segment arrives every 60 ns, which is 60
cycles of ``clk``. The block can therefore spend most of its issue slots on
misses, fills and maintenance and still keep up with its port.

2 Function and data flow
========================

2.1 Caches
----------

The context cache holds 1,024 entries in 4 ways of 256 sets. It is a
write-back, write-allocate cache. The set index is ``CONN_ID[7:0]`` and the
tag is ``CONN_ID[23:8]``. An entry holds two 57-bit words, the TCP/MPA word
and the DDP word, and travels on AXI as one 128-bit beat at
``CTX_BASE + 16 * CONN_ID``.

The STag cache holds 512 entries in 2 ways of 256 sets. It is read-only in
the block. The STag index is ``STAG[31:8]``, its bits 7:0 select the set and
its bits 23:8 are the tag. An entry holds two 57-bit words (word A with the
base address, word B with length, key, protection domain and write enable)
and is filled from ``STAG_BASE + 16 * index``.

The layouts of both entries in memory are given in the interface
specification, sections 3.3 and 3.4. Their layout in the macros is given in
section 10.

2.2 Normal operation
--------------------

A descriptor enters the descriptor register on the west edge and is
admitted to the in-flight table, which keeps it until its context has been
written back. It issues into the pipeline in the next slot. In the issue
cycle the tag macros of both caches are read at the set of the connection
and of the STag. The tags are compared in the macros' read cycle, and only
the hit way's data macros are enabled for the data read that follows.

The data words pass through way select and the SEC-DED syndrome, and are
then corrected. When an earlier segment of the connection is still in the
pipeline, its newer context replaces the data read, by the bypass of
section 4. The same stage makes the marker and FPDU arithmetic and the STag
key, protection domain, tagged offset wrap and bounds checks of the
interface specification, sections 4.1 and 4.2. The next stage forms the result word and the new
context with its check bits. The result goes to the output buffer and
leaves on the east edge, and the new context is written into the hit
way's data macros.

A segment that misses in either cache is parked in the in-flight table, and
the miss unit reads the entry over the AXI master on the south edge. When
the read returns, a fill operation chooses a victim, evicts it when dirty
and installs the new entry, and the segment then replays and completes
like a hit. Section 6 gives the rules that keep this ordered.

2.3 Units
---------

The RTL is Verilog, one module per file. The units are listed below.

==========================  ====================================================
Module                      Function
==========================  ====================================================
``ccc``                     top level
``ccc_desc_in``             descriptor port register
``ccc_inflight``            in-flight table, connection order and replay
                            selection
``ccc_issue``               operation select, slot schedule, stage control and
                            victim choice
``ccc_ctx_tags``            context tag compare, hit way and tag writes
``ccc_ctx_data``            context way select, correction, bypass and
                            write-back
``ccc_stag``                STag lookup, key, protection domain, wrap and
                            bounds checks
``ccc_fpdu``                marker positions and next FPDU start
``ccc_result``              status, result word and output buffer
``ccc_miss``                AXI4 master, fill buffers and eviction buffer
``ccc_mode``                initialization walk, whole-cache flush and BIST
                            sequence
``ccc_events``              ECC event counts, error log and error injection
``ccc_secded_*``            SEC-DED encoders and decoders of 32-bit and 64-bit
                            words
``ccc_regs``                register file on ``clk``
``ccc_reject``              count and log of rejected results, from release
                            1.5
``ccc_apb_bridge``          APB slave and its handshake to the register file
``ccc_mem_array``           the collared macros (18, or 14 in ``ccc_m14``) and
                            the four BIST controllers
``ccc_mbist_ctrl``          March C- controller of one macro group
``ccc_mbist_collar``        macro wrapper with BIST mux and compare
``ccc_sram_*``              single-port macro wrappers
``ccc_clock_gate``          integrated clock gate with test enable
``ccc_macro_clock_gate``    x4 clock gate in front of one macro
``ccc_clock_mux``           APB clock select
``ccc_sync``                two-flop synchronizer
``ccc_reset_sync``          reset synchronizer with test bypass
==========================  ====================================================

The top module ``ccc`` has the two parameters below. Each level sets them
once for the whole design, so no unit exists in two copies.

===================  ==========  ===========================================
Parameter            Values      Use
===================  ==========  ===========================================
``INFLIGHT_DEPTH``   8 to 32     in-flight table entries, 32 in every level
                                 (section 6.1)
``CTX_DATA_BITS``    64 or 128   width of a context data macro, two
                                 ``fakeram_256x64`` a way at 64 in
                                 ``ccc`` and ``ccc_sq``, or one
                                 ``fakeram_256x128`` a way at 128 in
                                 ``ccc_m14`` (section 10.3)
===================  ==========  ===========================================

``CTX_DATA_BITS`` takes the value of the macro ``CCC_CTX_DATA_BITS`` in
the level's design list, and is 64 when the macro is not defined.

3 Pipeline and slot schedule
============================

3.1 Issue slots
---------------

Operations enter one issue point every second cycle, on odd edges. A
segment, new or replayed, issues as one lookup. Every other operation
issues in two slots: a probe, which reads the tags of its set and
registers them decoded and corrected, and in the next slot an action,
whose tag writes, data read and eviction come from those registers. Fill
installs, one-connection flushes, STag invalidations, tag corrections and
the steps of the whole-cache flush work this way. The victim is therefore
chosen from corrected tag words. The initialization walk does not use the
issue point. It writes all six tag macros on every cycle while admission
is stopped.

The operation of a slot is chosen in the cycle before E0, the even edge
ahead of the issue edge. The slot register and the tag macros' address
and enable registers load from that choice at E0, so the tags are read at
the issue edge from registers. The choice takes the first of the following
that is ready:

1. the action behind its probe,
2. the owner replay behind its install action (section 6.2),
3. a granted descriptor,
4. internal work, in the order tag correction, fill, STag invalidation,
   eviction and probe of the whole-cache flush,
5. a replay from the in-flight table.

A replay that was ready when a fill took the slot goes ahead of all
internal work but a tag correction in the next slot, so fills and replays
take turns while both wait. The turn is taken on the registered candidate,
and a turn whose candidate is no longer ready at the choice leaves the
slot empty.

At the issue edge a chosen operation can only be dropped, which leaves the
slot empty. This happens to a descriptor whose connection must wait
(section 6.1), to a fill whose buffer has gone stale since it was chosen
(section 6.3, rule 7), and to a second correction of a context set that
finds no free eviction buffer entry (section 7.2). The dropped correction
stays first among the internal work and is chosen again in the next slot,
so the eviction buffer state never reaches the slot choice.

``desc_ready`` is high only in the cycle before a slot that is granted to a
new descriptor. A slot is granted when no internal operation waits and no
table entry can replay, the in-flight table has a free entry after this
slot's allocation, and an output credit is free. The descriptor register
is therefore loaded at E0, and every accepted descriptor issues at E1. A
granted slot takes the descriptor port's set and read enables whether or
not a descriptor arrives, so that ``desc_valid`` reaches only flags, and a
granted slot whose descriptor does not arrive stays empty. Every hit has
the same latency, whatever else is running.

Each stage register holds its operation for two cycles. The I, R and C2
registers load on odd edges, and the T, C1 and write-back registers on
even ones.

3.2 Stages
----------

Edges are counted from E0, the edge that loads the descriptor register.
Each row below names the work done in the cycle before the edge and the
macro accesses made at it.

====  =====  ======================================  ==========================
Edge  Stage  Work in the cycle before the edge       Macro access at the edge
====  =====  ======================================  ==========================
E0    D      slot choice and grant
E1    I      in-flight compare, dirty and clean      tags of both caches read
             tag words encoded
E2    T      four-way and two-way tag compare, tag   hit way's data read, tag
             syndrome, hit way, dirty-bit write      written by an action or a
             enable, fill buffer ID compares, FPDU   lookup
             start sums in 16-bit halves
E3    R      way select, data syndromes, FPDU size   STag fill data written by
             added to the low half and the upper     an action
             half picked, FPDU marker steps
E4    C1     correction, same-connection bypass,
             marker counts, STag key and protection
             domain compare, bounds compare in
             halves, wrap flag, segment count and
             MSN steps
E5    C2     markers added to the FPDU end, bounds
             halves joined, STag check order,
             result word, new context and its
             check bits, result into the output
             buffer
E6    O      result port register and write-back
             register loaded
E7    W                                              context data written
====  =====  ======================================  ==========================

The hit latency from E0 to E6 is 6 cycles, against the limit of 8. The two
spare cycles are not available to repeater stages. A repeater that the
floorplan needs must fit inside an existing stage, because the credit loop
of section 5 and the bypass of section 4 are sized for this schedule.

The tag compare uses the raw tag bits, and the tag syndrome runs beside it.
A word with an error is handled by the correct-and-replay path of section
7, so that the decoder stays off the hit-select path, which must finish
within the tag macro's read cycle.

The wrap flag of release 1.1 is bit 48 of the sum ``TO + LEN``, which the
R stage already forms for the bounds compare. C1 registers it in one flop
(``c1_wrap``). A sum that carries out of 48 bits always exceeds the
entry's 32-bit length, so C2 chooses status 7 over 6 among the bounds
failures, which is the same as a wrap check after the access check and
ahead of the bounds check. Release 1.0 has no such flop and gives status 6
there.

3.3 Macro slots
---------------

Every macro is single-port, so each group reads on one parity of edge and
writes on the other. With one issue every 2 cycles, the write of one
operation never meets the read of another. The slots are as follows.

=================  ===========  ============================================
Macro group        Read edge    Write edge
=================  ===========  ============================================
Context tags       E1, odd      E2, even: a lookup's dirty bit, an action's
                                new tag, correction or invalidation
Context data       E2, even     E7, odd: write-back and installed fill data
STag tags          E1, odd      E2, even: an action's new tag, correction or
                                invalidation
STag data          E2, even     E3, odd: an action's installed fill data
=================  ===========  ============================================

The STag data macros have no write-back, so the odd edge after their read
is free, and an STag fill writes its data there (section 6.3, rule 2).

Every macro address, enable and write word comes from a register through
the collar's one mux level. The two exceptions both come from the raw tag
compare within the tag read cycle. They are the context tags' dirty-bit
write enable and the hit way's data read enable.

A lookup that hits a clean line without a tag error writes the tag word
back marked dirty at its own E2. The dirty word (valid, dirty and the
descriptor's tag) and the clean word that it replaces are encoded before
the issue edge and registered. The read cycle only computes the write
enable, as an exact compare of the word read with the clean code word, and
no logic follows a syndrome on that path. A word with any error fails the
compare and goes to the correction path of section 7.2. A segment that
then fails, or parks on an STag miss, leaves the line dirty but unchanged,
which costs one extra write-back.

4 Same-connection bypass
========================

A segment whose connection has an operation 2 or 4 cycles ahead of it in
the pipeline is not held back. It issues in its own slot and reads the
macros as usual, and at C1 it takes its connection's newest context from
the C2 register or from the write-back register in place of the data it
read. The source is chosen by the distance to the newest earlier operation
of the connection, as follows.

====================  ======================================================
Issued ahead by       Context taken at C1
====================  ======================================================
2 cycles              C2 register of that operation
4 cycles              write-back register, whose macro write falls after
                      this segment's data read
6 cycles or more      the data read, which follows that operation's write
====================  ======================================================

This is the only bypass. Segments of one connection can therefore issue
every 2 cycles, and the hit latency stays 6 cycles.

The C2 and write-back registers carry an uncorrectable-error flag with the
context. A segment that takes a flagged context returns status 8, and a
flagged context is never written back, so an uncorrectable context never
leaves the pipeline with valid check bits.

5 Output credits
================

Results leave through an output buffer of 6 entries and the result port
register behind it. An operation that will produce a result issues only
with a credit, and the 6 credits count the buffer entries, so
``res_ready`` low stops issue and never stalls a stage.

A credit is taken when a descriptor is granted, or when a replay issues.
It returns when the segment parks, when a granted descriptor does not
arrive or must wait in the table, and when the result moves from the
buffer to the port register. A descriptor granted in the cycle before E0
takes its credit at E0, and with ``res_ready`` high its result moves to the
port register at E6. The next descriptor that can use the credit is loaded
at E8, so the credit loop is 8 cycles and holds 4 credits at one issue
every 2 cycles. A registered credit return would make it 10 cycles and 5
credits. The buffer has 6, one more than the longer loop needs, so that a
result port that is always ready never slows the hit rate.

Results leave in issue order. For the segments of one connection that is
the order in which their descriptors were accepted. Results of different
connections may leave in another order, because a miss holds back only
its own connection.

6 In-flight table and misses
============================

6.1 In-flight table
-------------------

The in-flight table holds every segment and one-connection flush from
admission to its write-back, together with its descriptor. Its depth is
the parameter ``INFLIGHT_DEPTH``, 32 by default, and any depth from 8 to
32 is accepted. The depth moves the cell count more than any other choice,
by about 650 cells an entry. 32 is the accepted depth nearest the cell
estimate of 50,000, and the trial synthesis at that depth gave 44,533
cells (section 17). A hit holds its entry for 7 cycles, from E0 to E7, so
hits alone never hold more than 4 entries. The default depth therefore
keeps the hit rate and leaves at least 28 entries to parked segments and
their successors.

The table compares each new descriptor's connection with every entry. A
segment whose connection has an operation 2 or 4 cycles ahead in the
pipeline issues and uses the bypass of section 4. A descriptor whose
connection has a waiting or parked entry enters the table as waiting, and
its slot stays empty. A waiting segment issues once its predecessor's
operation is in the pipeline and not parked, and takes its context by the
same bypass.

Replays are chosen by rotating priority among the entries that are ready.
The candidate is registered at an issue edge for the slot after next, and
leaves out the entry already held in the slot register. An entry is ready
only once every older entry of its connection has issued, so no older
entry can park behind a replay, and two replays of one connection issue at
least two slots apart.

A miss is known at E2, one edge before the next issue. The only younger
segment of the connection that can be in the pipeline at that point is the
one in the descriptor register. At its E1 the in-flight compare finds its
predecessor parked, enters it as waiting and leaves the slot empty. No
segment of a connection can therefore pass a parked one, whether it missed
the context or only the STag, and none has to be cancelled after it has
issued.

6.2 Misses
----------

A context or STag miss parks the segment. The miss joins an outstanding
fill of the same line, found by a compare over the 4 fill buffers, or
takes a free fill buffer, or waits until one frees. The buffer's index is
the AXI read ID. A segment that misses both its context and its STag
fetches the context first, and the STag when its replay misses it. The
context's buffer frees when the install's C1 takes its data, before the
replay can ask for a buffer for the STag, and a segment that finds no free
buffer waits in the table holding none. A segment therefore never holds
one fill buffer while it waits for another. The ID compares against the
fill buffers are made while the operation is in I and registered at T.

When the read data has returned, the fill issues as a probe and an action.
The probe issues only when a credit is free for the replay that follows.
Fills whose data has returned are taken in rotating order of their
buffers, starting above the buffer of the last fill taken, and a context
fill waits while a one-connection flush waits for an eviction buffer entry
(section 6.3, rule 4). The probe chooses the victim among the enabled
ways that no operation in R, C1, C2 or W holds for write-back in that set
and that no parked segment holds (below), an invalid way first and
otherwise the next way in rotation. The action writes the new tag at its E2 and reads
the victim's words, which pass through the R syndrome and the C1
correction like any read. It writes the fill data into the data macros at
its E7, or at its E3 for an STag. A dirty victim leaves through the
2-entry eviction buffer, whose index is the AXI write ID. A probe that
finds its line already present installs nothing and wakes its waiters. A
probe that finds no usable victim installs nothing and retries.

The segment that allocated the fill replays in the slot right after the
action, with the filled way forced. It neither compares nor reads the tag
just written, and takes the context by the bypass from the action, or the
STag entry straight from the fill buffer. An error injected into the
install is therefore not seen by the filling segment. The next read of the
word sees it unless a write of the word comes first, which removes the
flip. The write-back of an owner replay that places its segment is such a
write. Segments that joined the fill replay normally. An installed
context's tag is written dirty.

A segment that finds its context and misses only its STag holds the
context's way while it is parked on the STag fill, and releases it when
it issues again, so that its replay finds the context. It holds the way
only when it has a fill buffer for the STag, its own or one that it
joined, and no older entry of its connection waits in the table. A holder
therefore waits only for its STag fill, which chooses no context victim,
and for a replay slot, which the turns of section 3.1 give it. A context
fill that finds every usable way of its set held installs nothing and
retries, and its segments wait in the table holding no way. With one
context way enabled, the segments of a set thus complete one at a time.
Each table entry keeps a hold bit and the way. While a fill probe is in
I, the table compares the set of every holding entry with the probe's set,
and the probe registers the held ways at T with its tag words. Holds
change only on issue edges, so the registered ways are those of the
victim choice.

6.3 Ordering rules
------------------

The following rules keep every connection's segments in order and every
context in one place. They include the additions of the second review of
the design (section 6.4).

1. A victim is never a way that an operation between E1 and E7 is using,
   so a write-back cannot land on an evicted line, nor a way that a
   segment parked on its STag fill holds.
2. A fill's action writes the new tag at its E2, before any later lookup
   reads that set. An STag fill writes its data at the action's E3, in the
   STag data macros' free write slot, so a lookup that sees the new tag
   reads the new data.
3. A lookup that misses while an earlier operation of its connection is in
   flight starts no fill of its own and waits for that operation. A miss
   on a line whose fill is outstanding, and not stale, joins that fill, and
   a fill that finds its line already present installs nothing. A parked
   segment, whether it missed the context or only the STag, advances no
   context. Every younger segment of its connection waits in the table and
   replays in arrival order once the parked segment completes.
4. A fill or flush operation, and the second correction of a context set
   (section 7.2), issues only with a free eviction buffer entry reserved,
   and releases it at R when it has no dirty line to evict. While a flush
   entry waits for nothing but an eviction buffer entry, no context fill
   is chosen, so the next entry that frees goes to the flush. The wait is
   registered, so a fill chosen in the cycle that the flush became ready
   can still take one entry first.
5. A read of a context waits while an eviction entry of the same
   connection is held, full, on AW or W, or awaiting its B response.
6. A flush of one connection passes through the table like a segment of
   that connection. A whole-cache flush stops admission, drains the table,
   the pipeline and the fill buffers, writes back every dirty line,
   invalidates both caches and waits for the last B response. A BIST start
   and a write of ``WAY_DISABLE`` run this whole-cache flush first.
7. An STag invalidation marks stale every fill of that STag whose read is
   queued or outstanding, or whose data waits for its install. A stale fill
   installs nothing, and its segments fetch the STag again. A fill probe
   already chosen for the next slot is dropped at the issue edge when its
   buffer goes stale in between. An install whose probe has already issued
   completes, and the invalidation, which issues after it, removes it.
   ``STATUS.INVAL_BUSY`` stays 1 until every result that was in the output
   buffer or the port register at the T edge of the invalidation's action
   has left the result port. The probe takes the slot before the action, so
   every segment that read the old entry has its result there by then.
8. A fill whose read response is an error installs nothing. The segments
   that allocated or joined it return status 9 and change nothing, and the
   segments of their connection waiting in the table behind them fetch
   again. A write error response is
   counted and logged. An evicted word that is uncorrectable is written as
   read and logged.

The protocol and pipeline models of section 16 check these rules. They
also found two faults of the architecture that the rules above did not
cover, and both are directed cases of the testbench (section 15).

* A segment that holds one fill buffer while it waits for a second can
  deadlock with another such segment. The models fix this by taking the
  buffers for all reads at once or none, and they check a segment that
  sends its context and STag reads together (section 16, decision 1). The
  RTL fetches the context first and the STag on the replay, and holds at
  most one buffer at a time (section 6.2), so the deadlock cannot occur.
  The models' variant was built once and taken out again. It needs a
  two-fill wait state in every table entry, and with one STag shared by
  two of five missing segments it left one fill buffer idle.
* A fill operation whose segment parks again must still make its writes.
  In the RTL the install is an action of its own, which never parks and
  writes its tag at E2, STag data at E3 and context data at E7 whatever
  its owner's replay does.

6.4 Additions from the second review
------------------------------------

Five cases of the second review changed the rules above or the error
handling of section 7. Each is a row of the *Samaipata-CCC design review*.

=====  =====================================================================
Case   Change
=====  =====================================================================
S1     rule 3 and section 6.1: a segment that missed only the STag cache
       parks like a context miss, and the younger segments of its
       connection wait in the table
S2     rule 6: BIST start and ``WAY_DISABLE`` run the whole-cache flush
       first
S3     rule 7: an invalidation marks an outstanding fill stale, and
       ``INVAL_BUSY`` covers earlier results that used the STag
S4     section 7.2: ``CTX_LOST`` and status 10, and the write back of a
       dirty line whose tag word is stuck before the word is invalidated
S5     sections 4 and 7.3: the uncorrectable-error flag in the C2 and
       write-back registers
=====  =====================================================================

The sixth case added the timing mode ``capture`` of section 9.

6.5 Maintenance operations
--------------------------

Software starts the maintenance operations over APB. Their outcome at the
ports is given in the interface specification, section 4.3. In the
pipeline they work as follows.

* ``FLUSH_CONN`` enters the table like a segment of its connection, after
  every descriptor accepted before the command, but never in a slot that is
  granted to the descriptor port. It issues as a probe once every older
  entry of the connection is in the pipeline, takes the newest context by
  the bypass, evicts it when dirty and invalidates the line. When its
  action issues, every eviction entry that already holds the connection
  (rule 5 of section 6.3) is marked as the flush's own.
  ``STATUS.FLUSH_BUSY`` is 1 while a command waits, a flush entry is in the
  table, or an eviction entry of the flush, made by its action or marked
  by it, awaits its B response.

  A command takes a table entry at the first issue edge with one free, and
  no descriptor is granted while it waits. A flush written while the
  table is full waits for an entry, which frees when a fill of another
  connection returns and its segment replays, so that wait grows with the
  read latency. From the edge at which the flush holds its entry and every
  older entry of its connection has issued for the last time, the flush
  ends within 4 x tB + 8 x ``INFLIGHT_DEPTH`` + 100 cycles, where tB is
  the longest time in cycles from a write-back's W transfer to its B
  response. The four write-backs are the one that frees the eviction entry
  the flush waits for, one taken by a fill chosen as the flush became
  ready, one of the other flush that may wait, and its own. Each table
  entry that replays ahead of it in rotation takes at most 8 cycles, for
  its own slot and the probe, action and owner replay of a fill taken in
  turn with it.
* ``CTRL.FLUSH_ALL`` stops admission in the cycle of the command, and
  drains the table, the pipeline and the fill buffers. Every set is then
  probed. Its action writes all 4 context and both STag tag words invalid
  and evicts the first dirty way, and further dirty ways follow one slot
  each. ``STATUS.FLUSH_BUSY`` is 1 from the command until the last B
  response, also for the flushes that run ahead of ``WAY_DISABLE`` and
  BIST, and while such a flush waits behind a running BIST or another
  flush.
* ``INVAL_STAG`` issues as a probe and an action that writes the STag's
  tag invalid on a hit.
* ``WAY_DISABLE`` runs the whole-cache flush, and the new value takes
  effect after the last B response. A disabled way is never read,
  compared or chosen as a victim.

Up to two one-connection flushes and two STag invalidations can wait. A
``FLUSH_CONN`` or ``INVAL_STAG`` written while two of its kind wait takes
the place of the second, which is lost, so software waits for
``FLUSH_BUSY`` or ``INVAL_BUSY`` to read 0 before it writes a third.
One-connection flushes written during a whole-cache flush or BIST wait
until admission resumes. A miss cannot install when every context way, or
both STag ways, are disabled, and it then retries without end, so software
leaves at least one way of each cache enabled.

7 ECC and error handling
========================

7.1 Code
--------

Every macro word carries a SEC-DED code with odd-weight columns. Each data
bit has its own column of odd weight, 3 or more, in the parity-check
matrix, and each check bit a column of weight 1. With ``r`` check bits
there are as many data columns as odd weights of 3 and more can give. For
``r = 6`` that is 20 + 6 = 26 columns, and for ``r = 7`` it is 35 + 21 + 1 =
57. A tag word therefore holds 26 data bits and 6 check bits, and a data
word 57 data bits and 7 check bits, and both codes fill their macro words
exactly. Every odd syndrome is then the column of one bit, so it is
corrected, and every nonzero even syndrome is a double error.

Check bits 0 and 1 are stored inverted. An all-zero or all-one word then
decodes as a double error, and never as a valid tag.

Tag words are decoded at T, beside the compare. The syndromes of data
words are taken at R and registered, and C1 corrects them from the
registered syndrome. New contexts are encoded at C2. STag fill data is
encoded when it lands in its fill buffer, which keeps the check bits.

7.2 Tag words
-------------

A lookup that finds an error in any tag word it reads, in either cache,
parks its segment and requests a correction. The correction runs as a
probe and an action. It rewrites single errors corrected and writes double
errors invalid, and the segment then replays. When the lookup found single
errors in both caches, one correction reads and rewrites both the context
set and the STag set. Otherwise it covers the context set when that has an
error, and the STag set when only that has one. A tag error therefore never
ends in a miss, which keeps a flipped tag bit from creating a second copy
of a connection.

Each table entry records which caches its corrections have rewritten. An
error is seen again when the first error was a double one, or when the
replay finds an error in a cache whose set a correction of the segment has
rewritten. The set is then corrected a second time and every erroneous word
of the set is written invalid. The segment returns status 8 and changes
nothing, also when the error was in another way than its own. It passes
through the pipeline once more only to return that status, with no lookup
and no fetch. A replay that finds an error only in a cache whose set has
not been rewritten requests a first correction of that set and replays
again. Each cache takes one first correction per segment, so the segment
then completes or returns status 8. Tag errors that a probe finds are
corrected or invalidated by its own action, and that operation does not
replay.

A single error that the replay finds again is taken to be a stuck bit. Its
corrected word is still exact, so a line whose corrected word is valid and
dirty is written back before its word is invalidated. The second correction
of a context set is therefore a probe and an action like a fill. The probe
issues only with an eviction buffer entry reserved (rule 4), and while both
entries are taken it is dropped at the issue edge (section 3.1). The
entries free on their B responses, which need no issue slot, so the wait
ends. The action writes the tag words invalid at its E2 and reads the
line's data words in the same slot, which pass through the R syndrome and
the C1 correction into the eviction buffer. The write goes to the address
of the corrected tag and the set, exactly as a victim eviction. The
eviction entry holds the connection until its B response, so the next read
of that context waits for the write back (rule 5), and the next segment of
the connection misses, fetches the saved context and completes normally.

The action takes no context by the bypass, because no other operation can
still write the line. Every lookup of its connection reads the erroneous
word and parks, so every operation that writes the line issued before the
lookup that found the error. The action issues at least 3 slots after that
lookup, and its data read comes at least 3 cycles after the last such write
at E7. The eviction buffer entry holds one line, so when two ways of the
set have a single error seen again on valid, dirty words, the action evicts
the lowest-numbered of them and leaves the others as they are. The next
lookup of the set finds them again and saves the next one the same way.

A stuck bit can leave the invalidated word erroneous too. Every lookup of
the set then finds the error, corrects it once, replays once and returns
status 8, and the word is invalid and clean, so nothing is evicted. Each
segment therefore ends after two passes, and the set does not loop. The
victim choice of a fill never takes a way whose tag word has an error, so
no line is installed there. A set whose every enabled way is in error
leaves its fills retrying (section 6.2). Software takes such a way out of
use with ``WAY_DISABLE`` when ``ECC_LOG`` keeps naming it.

``STATUS.CTX_LOST`` is set whenever a context tag word with a double error
is written invalid, because a double error can hide the dirty bit. From
then on every context miss returns status 10 without a fill, until
software clears ``CTX_LOST``. This keeps a connection from silently
continuing from an older context in memory. A stuck single error does not
set it, because its line is written back.

7.3 Data words
--------------

A single error in a data word is corrected at C1 and counted. A context
word with an uncorrectable error gives status 8 to its segment. Its context
moves on to the C2 and write-back registers with the uncorrectable-error
flag set. Every later segment of the connection that takes it by the
bypass also returns status 8, and the flagged context is never written
back into the macros with valid check bits. The line in the macros keeps
its uncorrectable word, so a later read finds the error again. An evicted
word with an uncorrectable error is written to memory as read, and logged
as found on an eviction. A flush that takes a context flagged
uncorrectable writes the line's words to memory as read from the macros.

Data words are checked only where they are used. Words replaced by the
bypass, by fill data or by the fill buffer entry of a replay are not
checked. STag data words are never rewritten, so a single error in one is
counted at every read. An uncorrectable STag word gives status 8 to every
segment that uses it.

A tag word is counted once, when its correction is written (``ECC_CORR``)
or when it is written invalid (``ECC_UNCORR``). A single error seen again
on a replay counts as uncorrectable, whether or not its line is written
back, and is logged in ``ECC_LOG`` as found by a lookup. A stuck bit in a
dirty line's tag word therefore adds one to each counter. A word left for a
later correction is not counted until that correction writes it. Up to 3
events a cycle reach the register file, and further ones wait in a counter.

7.4 AXI errors
--------------

A read response other than OKAY installs nothing, and every segment
waiting on that fill returns status 9. A write response other than OKAY
comes after its line has left the cache. A read or a write error response
is counted in ``AXI_ERR`` and sets ``STATUS.AXI_ERR_STICKY``.

7.5 Error injection and way disable
-----------------------------------

``ECC_INJECT`` flips one or two chosen bits of the next code word written
into a chosen macro group, after encoding, so the next read of that word
finds a single or a double error. The flip goes into the lowest-numbered
way of the group that is written in that cycle. A lookup's dirty-bit write
writes only its hit way, which takes the flip. Bit numbers 0 to 63 select
the first word of a data way (TCP/MPA word, or STag word A) and 64 to 127
the second (DDP word, or STag word B), so that every decoder can be tested.
In a tag group, bit numbers above 31 flip nothing. Writes of the
initialization walk count as writes, and way 0 takes their flip.

The flip is applied when the write is registered, one edge before the
macro write. The flipped words are registers of their own, so the bypass
and the owner replay of an STag fill see the data as it was meant to be
written. A way that keeps failing can be taken out of use with
``WAY_DISABLE``.

8 Resets
========

8.1 Reset scheme
----------------

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB domain, each
through a two-flop reset synchronizer (``ccc_reset_sync``) in its domain.
The APB synchronizer clears at once when ``presetn`` falls. The core's
``u_core_reset_sync`` samples ``rst_n`` on rising edges of ``clk``, because
every register behind it takes a synchronous reset. It asserts on the second
rising edge of ``clk`` after ``rst_n`` falls, so ``rst_n`` is held low
across at least three rising edges of a running ``clk`` (interface
specification, section 6). Both synchronizers release on the second edge of
their clock after the reset rises. The flops of the APB synchronizer and of
the port synchronizer below are the only registers with an asynchronous
reset. Every other register uses a synchronous reset from a synchronizer's
output, because the kit's scan flops have no asynchronous reset. Data
registers that are always written before they are read have no reset.

A register with a synchronous reset clears only on the edge after the core
synchronizer has asserted, the third rising edge of ``clk`` after ``rst_n``
falls. The seven handshake outputs (``desc_ready``, ``res_valid``,
``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and
``m_axi_rready``) therefore leave their flops through an AND with a
synchronized core reset. They fall as soon as ``rst_n`` is asserted, and no
port can complete a transfer on the edge that clears the logic behind it.
The gates take a second synchronizer on ``rst_n``, ``u_port_reset_sync``,
beside the core's ``u_core_reset_sync``. It has the same inputs and releases
on the same edge, but clears at once when ``rst_n`` falls, and is kept apart
from the first in synthesis. In a trial placement before RTL freeze the
buffer tree of the core reset put the AXI valids 50 to 60 ps over their
output budget.

These gates make the only paths from an input port to an output port. In
function and MBIST the assertion of ``rst_n`` reaches the seven outputs
through the asynchronous clear of ``u_port_reset_sync``'s flops. In test
mode every synchronizer is bypassed, so that the tester controls reset
directly, and ``rst_n`` then reaches the seven outputs through the bypass
mux and the AND gates alone. Section 9 gives their timing.

``rst_n`` is also the reset of the AXI interface. The interconnect port and
the context memory's port must be reset with it, so that no response
outstanding at the reset returns afterwards with an ID that a new read has
reused.

8.2 Reset of one domain alone
-----------------------------

The effect of each reset, asserted while the other domain keeps running, is
listed below. The rules seen at the ports are in the interface
specification, section 6.

==================  ================================  ============================
Part                ``rst_n`` alone                   ``presetn`` alone
==================  ================================  ============================
Pipeline            reset, and the operations in      keeps running
                    flight are dropped
In-flight table     reset, and its entries are        keeps running
                    dropped
Cached contexts     lost, dirty lines included        kept
Register file       reset values                      kept
AXI master          every valid low, and responses    keeps running
                    outstanding at the reset are not
                    awaited
``desc_ready``      low until the initialization      unchanged
                    walk has ended
APB bridge          gives up an access that waits on  reset at the next APB clock
                    the core once it has seen the     edge, then ignores
                    core reset for 3 APB clock        ``apb_psel`` and holds
                    cycles, and completes it with     ``apb_pready`` low
                    ``apb_pslverr`` set and
                    ``apb_prdata`` 0
After release       initialization walk of 256        the bridge waits 7 APB clock
                    cycles, then ``STATUS.READY``     cycles for a late
                                                      acknowledge, then serves the
                                                      access held meanwhile
==================  ================================  ============================

A core reset loses every dirty context, so software runs a whole-cache flush
and waits for ``FLUSH_BUSY`` to fall before it asserts ``rst_n``. The
initialization walk writes every tag word of both caches invalid with
correct check bits, because the macros come up with any contents, and a
random word can decode as a valid, dirty line. The walk's writes come from
the tag macros' write registers like every other tag write, so each lands
one cycle after the mode counter's step that makes it. The walk still takes
256 cycles, and no write is made during reset. ``desc_ready`` stays low
during the walk. ``desc_ready`` can first rise two ``clk`` edges after
``STATUS.READY``, once ``CTRL.ENABLE`` is set (interface specification,
section 6).

The APB bridge sees the core's reset through a synchronizer into its own
domain. An access that waits on the core during ``rst_n`` therefore takes
about 5 APB clock cycles and ends with ``apb_pslverr``, and an access that
starts in the first APB clock cycle after ``rst_n`` is released completes
normally, because the release reaches the bridge within those 3 cycles.
The register file answers a request that is still high when it leaves
reset with an error, and does not apply it.

A register access in flight when ``presetn`` is asserted is applied once
if its request had reached the register file, or not at all, and its
answer is dropped. The wait of 7 cycles after the release keeps a late
acknowledge of that access from completing a new one. The block accepts
``pclk`` at 100 MHz or below, at any phase and ratio to ``clk``. The
constraints time the APB domain and its port budgets at 10 ns and bound
the crossing in periods of ``clk``, so a slower ``pclk`` only adds margin.
At every accepted ``pclk`` a normal access takes 4 or 5 APB clock cycles
from its access phase to ``apb_pready``, 5 when its setup phase follows
the completion of the previous access without an idle cycle, and up to
12 just after ``presetn``.

In test mode both domains run on ``clk``, and an access just after a core
reset may still end with ``apb_pslverr``. That mode carries no functional
APB traffic.

9 Modes
=======

The design is timed in four modes. ``func``, ``shift`` and ``mbist`` are
the modes of the specification's limits. ``capture`` times the paths
between the two clock domains, which scan capture uses, and ``scan_en``,
which the tester changes between shift and capture on the test clock. Each
mode is held by the case analysis listed below and is timed for setup and
hold at the slow and the fast corner.

===========  =========  ===============  ====================  ======================
Mode         ``clk``    APB clock        Case analysis         Paths timed
===========  =========  ===============  ====================  ======================
``func``     1.000 ns   ``pclk``, 10 ns  ``test_mode`` 0,      every functional path,
                                         ``scan_en`` 0,        and the crossing
                                         collar select 0       within its bound
``shift``    10 ns      ``clk`` through  ``test_mode`` 1,      scan shift paths and
                        the mux          ``scan_en`` 1         test pins
``mbist``    1.000 ns   ``pclk``, 10 ns  ``test_mode`` 0,      controller, collar and
                                         ``scan_en`` 0,        macro paths
                                         collar select 1
``capture``  10 ns      ``clk`` through  ``test_mode`` 1       functional and scan
                        the mux                                paths in both domains
                                                               and between them,
                                                               ``scan_en`` to every
                                                               SE pin
===========  =========  ===============  ====================  ======================

In ``func`` and ``mbist`` the crossing between ``clk`` and ``pclk`` is
bounded by a maximum delay that ignores clock latency, and its hold check
is removed. No false path or clock group covers the whole crossing. In
``capture`` one pulse of ``clk`` clocks both domains through the APB clock
mux, so the paths between them are ordinary paths of one clock and are
timed for setup and hold.

In ``func`` and ``mbist``, ``rst_n`` and ``presetn`` are bounded by a
maximum delay of one ``clk`` period, and have no hold check because their
release is synchronized again inside. That bound also holds the paths from
``rst_n`` through the clear of ``u_port_reset_sync`` to the seven gated
handshake outputs (section 8.1). In ``shift`` and ``capture`` both resets
are ports of the 10 ns clock, and the paths from ``rst_n`` through the
bypass to those outputs are timed between the budgets of their two ports.

Every port keeps the budget of section 14.4 in ``func`` and ``mbist``. In
``shift`` and ``capture`` every port except the APB ports has 40% of the
10 ns period, and the APB ports keep 45% in every mode.

10 Memories
===========

10.1 Macro groups
-----------------

All 18 macros are single-port ASAP7 FakeRAM macros, each behind a wrapper
(``ccc_sram_256x32``, ``ccc_sram_256x64``) and a BIST collar. They are
grouped as follows.

=============  ===================  =====  ==================================
Group          Macro                Count  Contents
=============  ===================  =====  ==================================
Context tags   ``fakeram7_256x32``  4      one tag word per way
Context data   ``fakeram_256x64``   8      two per way: TCP/MPA word and DDP
                                           word
STag tags      ``fakeram7_256x32``  2      one tag word per way
STag data      ``fakeram_256x64``   4      two per way: word A and word B
=============  ===================  =====  ==================================

A ``fakeram7_256x32`` is 8.36 um wide and 42 um tall, and a
``fakeram_256x64`` is 16.72 um wide and 42 um tall. The macros take
10,534 um2 together (12 x 16.72 x 42 um2 plus 6 x 8.36 x 42 um2). All
their pins, supply pins included, lie along one 42 um side on M4.

The kit gives the macros a typical timing view only, so their paths carry
10% derates and every macro timing figure is an estimate. Simulation uses
the project's own models of both macros, because the kit's model ORs a
write into the old word.

10.2 Word layouts
-----------------

The tag word is the same in both caches. Bits 31:26 hold the check bits.

=======  =========  =========================================================
Bits     Field      Description
=======  =========  =========================================================
0        valid      the entry holds a line
1        dirty      the line differs from memory, always 0 in the STag cache
17:2     tag        bits 23:8 of the connection ID or of the STag index
25:18    reserved   0
31:26    check      SEC-DED check bits
=======  =========  =========================================================

Each data word holds 57 data bits in bits 56:0 and 7 check bits in bits
63:57. The words map onto the 128-bit memory beat as follows.

==============  ============  ================================================
Group           Word          Beat bits
==============  ============  ================================================
Context data    0, TCP/MPA    56:0 (``FPDU_PTR``, ``MARKER_PHASE``, flags,
                              ``SEG_COUNT``)
Context data    1, DDP        120:64 (``EXP_MSN``, ``PD``, ``QUEUE_STATE``,
                              ``ACTIVE``)
STag data       A             56:0 (``BASE``)
STag data       B             120:64 (``LENGTH``, ``KEY``, ``PD``,
                              ``WRITE_EN``)
==============  ============  ================================================

Macro addresses are the set index. Way ``w`` of the context data uses
macros ``2w`` (word 0) and ``2w + 1`` (word 1) of its group, and the STag
data likewise.

10.3 Memory derivative ccc_m14
------------------------------

The NIC's next die offers the context data as one ``fakeram_256x128`` per
way in place of two ``fakeram_256x64``. The level ``ccc_m14`` builds the
RTL with ``CTX_DATA_BITS`` at 128 (section 2.3) and holds the 14 macros
below. Only the memory array, the context data collars and the mapping of
the BIST fail bits change. The instance names are those under
``u_mem_array``.

=============  ===================  =====  ================================  ===================================
Group          Macro                Count  Contents                          Instances
=============  ===================  =====  ================================  ===================================
Context tags   ``fakeram7_256x32``  4      one tag word per way              ``u_ctx_tag0`` to ``3``, by way
Context data   ``fakeram_256x128``  4      one per way: TCP/MPA word and     ``u_ctx_data0`` to ``3``, by way
                                           DDP word
STag tags      ``fakeram7_256x32``  2      one tag word per way              ``u_stag_tag0``, ``1``
STag data      ``fakeram_256x64``   4      two per way: word A and word B    ``u_stag_data0`` to ``3``
=============  ===================  =====  ================================  ===================================

Note that ``u_ctx_data0`` to ``u_ctx_data3`` name ways 0 to 3 in
``ccc_m14`` but the first four of the eight 256x64 macros, ways 0 and 1,
in ``ccc`` and ``ccc_sq``.

A ``fakeram_256x128`` is 16.72 um wide and 84 um tall. All its pins lie on
one 84 um side on M4, with read data in the lowest 37 um, write data from
37 um to 78 um, and address, enables and clock in the top 6 um. The four
of them cover 5,618 um2, as much as the eight 256x64 macros that they
replace, so the macros of ``ccc_m14`` still take 10,534 um2 (4 x 16.72 x
84 um2 plus 4 x 16.72 x 42 um2 plus 6 x 8.36 x 42 um2). The wrapper is
``ccc_sram_256x128``, and simulation uses the project's own model of the
macro, as for the other two.

The words of a way keep the layout of section 10.2 and stand side by side
in the macro word, each its own 64-bit SEC-DED code word.

=============  ============  =============  ===============
Macro bits     Word          Data bits      Check bits
=============  ============  =============  ===============
63:0           0, TCP/MPA    56:0           63:57
127:64         1, DDP        120:64         127:121
=============  ============  =============  ===============

The two words of a way already share one chip enable and one write
enable, and every write carries the whole 114-bit entry, so the macro has
no need of a write mask. The wide macro takes the controls of the way's
former TCP/MPA macro. Its collar muxes 128 data bits and compares 128 read
bits (section 11.1). The error-injection bit numbers of section 7.5 select
the same words as before, so bit numbers 0 to 63 of the context data
group flip bits 63:0 of the way's macro word and 64 to 127 flip bits
127:64.

11 BIST and scan
================

11.1 Memory BIST
----------------

Four March C- controllers each test one group of macros, in parallel. The
groups are the context tags, the context data of ways 0 and 1, the context
data of ways 2 and 3, and the STag tags and data. Their numbering in
``BIST_FAIL`` is given in the interface specification, section 5. A
controller broadcasts the address, the operation and a background code to
its collars. Each collar expands the code into its own write and expected
data and compares every read bit, so the BIST bus in the channels stays a
few bits wide whatever the macro width. A collar's fail flag is sticky
until its group's next start.

The collar registers the BIST bus locally, so that the macro pins see a
nearby flop, and puts one mux level in front of the macro's address, data
and enable pins. The mux is selected by the collar's own ``active`` flop,
which case analysis holds at 0 in ``func`` and at 1 in ``mbist``. The
expected data is compared with every read bit in the cycle after the read.
From release 1.2 a clock gate in front of the macro passes an edge only in
cycles with an access, function or BIST (section 12.4).
The mux and the compare sit on the same pins as the functional paths,
which is why every macro path keeps 60 ps of setup slack after routing
(section 14).

March C- makes 10 operations on each word per background (up w0, up r0
w1, up r1 w0, down r0 w1, down r1 w0, up r0). The backgrounds are solid and
checkerboard, whose alternating bits invert from one address to the next.
A controller makes 2 x 10 x 256 = 5,120 operations, and takes 5,126 cycles
from its start to done with the cycles that start it and return the
collars to function. Because the groups run in parallel, that is also the
time for all 18 macros.

A start over APB (``BIST_CTRL``, one bit per group) or from
``test_bist_start`` (all four groups) runs this sequence:

1. Admission stops, and the in-flight table, the buffers and the AXI
   interface drain.
2. The whole-cache flush writes back every dirty line and waits for the
   last B response, because March C- overwrites live contexts.
3. March C- runs on the started groups.
4. The initialization walk invalidates both caches.
5. Admission resumes.

``STATUS.BIST_BUSY`` and the busy bits of ``BIST_STATUS`` are 1 from the
start until the started groups are done. The initialization walk follows
with ``STATUS.READY`` at 0. The flush walks all 256 sets even when the
cache is clean, and its time grows with the number of dirty lines and the
latency of the AXI slave. With all 1,024 lines dirty and every write
answered within 20 cycles, the two eviction entries pass one line about
every 10 cycles, so the whole sequence stays within 40,000 cycles
(section 14.6).

The groups of ``ccc_m14`` keep the members that ``ccc`` gives them at the
registers and pins, because ``BIST_CTRL``, ``BIST_STATUS`` and
``test_bist_done`` name four groups and the test programs of ``ccc`` start
and poll them. Group 1 holds the context data macros of ways 0 and 1, and
group 2 those of ways 2 and 3. A way's macro reports on the
``BIST_FAIL`` bit of the way's former TCP/MPA macro (bits 4, 6, 8 and 10),
and bits 5, 7, 9 and 11 read 0 (interface specification, section 7).
March C- time follows the word count and not the width, so each group
still takes 5,126 cycles.

11.2 Scan
---------

Every register except the flops of the three reset synchronizers is a scan
flop. There are 12 chains, balanced within 10 flops and shifted at 100 MHz.
No chain ends on the first stage of a synchronizer. ``scan_out`` is tied
low in the RTL, and the chains take its ports over when they are stitched.
The trial synthesis at a table depth of 32 has 14,977 registers, so the
chains will hold about 1,250 flops each, and one load of the chains takes
about 1,250 cycles, 12.5 us at 100 MHz. The measured chain lengths are
recorded at RTL freeze.

The chains are stitched twice. A first stitch by location, after the first
global placement, gives placement and its repair every scan pin and the
port buffers of the scan pins. Once the clock tree is built, the chains are
ordered again by clock leaf, the buffer that drives a flop's clock pin. The
leaves are taken from west to east into 12 stripes of equal flop count, and
a leaf on a stripe's border is split. Each chain runs from its ``scan_in``
pin through the west leaves of its stripe and back through the east leaves
to its ``scan_out`` pin, so both of its ends lie at the flops of the stripe
nearest to the scan pins. Within each half the leaves follow the tree, one
branch after the other, and the flops of a leaf follow their distance from
the pin. Two flops on one leaf share their whole clock path, so a link
between them meets hold at the fast corner without delay cells. Only the
links between leaves, about one in eleven, depend on the skew of the tree.

Clock gates with a test enable (``ccc_clock_gate``, enabled by
``scan_en``) gate the in-flight entries, the pipeline data registers, the
output buffer, the fill and eviction buffers and the configuration
registers. From release 1.2 they also gate the same-connection flags, and
``ccc_macro_clock_gate`` gates each macro's clock, with the same test
enable (section 12.4).

In test mode the APB domain runs on ``clk`` through the clock mux, so every
chain is on one clock. The APB branch of the tree still reaches its flops
along another path than the core branch, and a link between the two
branches therefore passes through a lockup latch (``DLLx1``, named
``scan_lockup_*``). The latch is clocked by the launching flop's leaf and
is open while that clock is low, so it holds the launched bit for half a
shift cycle, 5 ns, far more than any skew of the tree. It adds no
shift cycle, and the chain lengths count flops only. A link into a leaf
whose clock arrives more than 30 ps after the launching leaf's at the fast
corner also gets a latch, because one delay cell (about 30 ps there) would
not repair it.

A synchronizer's second stage follows its first stage on the chain, with
no lockup latch between them, so that the first stage feeds one flop
alone, and every chain ends on a register of ``clk`` that is no
synchronizer stage, since ``scan_out`` is timed against ``clk`` in
function.

The lockup rule compares the two leaves' latencies without the derates, so it
does not by itself bound a link's hold. ``make check-scan-links`` times
every link, into each ``SI`` pin and each latch input, in shift at FF with
the sign-off derates, reconvergence pessimism removed and the 8 ps hold
uncertainty, and fails on any negative slack. Every one of the 14,735
links of release 1.3 meets it, the worst with 0.26 ps (``scan_in[8]``, as
the check reads the constraints again once the parasitics stand, run
r25; 1.63 ps before), and 188 hold cells stand on scan links (run r20,
``make cell-count``; release 1.2: 150). In the delivered layouts every
link meets it, the worst with 6.87 ps of 14,934 links on ``ccc`` and
7.83 ps of 14,941 on ``ccc_sq`` (run r39), and 8.80 ps of 14,865 on
``ccc_m14`` (run r38).

Release 1.1 adds one register, the wrap flag ``c1_wrap``, built from a
spare ``DFFHQNx1`` in metal only. A spare flop has no scan input, so the
flag is on no chain. The 12 chains and their lengths (1,227 and 1,228
flops) are those of release 1.0, and 14,734 registers less the three
synchronizer stages and this flop are scanned. A stuck-at fault on the
flag's input or output is then tested only through the functional
patterns of the wrap cases in the ``stag`` run, not by the scan load.

12 Clocking
===========

12.1 Clocks
-----------

The clocks are listed below.

========  ============================  ========================================
Clock     Frequency                     Domain
========  ============================  ========================================
``clk``   1.0 GHz in function and       every register except the APB bridge
          MBIST, 100 MHz in shift and
          capture
``pclk``  100 MHz or below,              APB bridge, in function and MBIST
          asynchronous
========  ============================  ========================================

The APB bridge is the only logic on the APB clock. It passes each access to
the register file on ``clk`` through a request and acknowledge handshake
with two-flop synchronizers, and the address and data cross as held data
qualified by that handshake.

12.2 APB clock mux
------------------

The APB clock comes from ``ccc_clock_mux``, which selects ``clk`` when
``test_mode`` is 1 and ``pclk`` otherwise. Scan shift and capture therefore
run on one clock. The mux is an AND-OR kit cell with an inverter on its
select, so that constraints can find it by name. It is not glitch-free,
and ``test_mode`` changes only while both resets are asserted.

12.3 Clock tree
---------------

The clock enters on the north edge. A macro clock pin loads 25 fF, as much
as 50 flops. From release 1.2 each macro is clocked through its collar's
clock gate (section 12.4), an ``ICGx4`` that drives that one pin and stands
beside it in the pair's pin channel. In releases 1.0 and 1.1 each facing
pair had a clock buffer there instead, nine in all. Without either a leaf
buffer sized for its flops would reach about 99 ps of slew at the typical
corner, against the limit of 60 ps.

Every macro input needs 55 ps of hold after the macro clock (50 ps in the
macro views and the 10% check derate), while the registers that drive it
change 20 to 40 ps after their own clock at FF. With the macros clocked
with the registers, nearly every macro input took a hold cell in release
1.0 (906 cells on 1,158 pins, run r15). After the tree is built, the layout
therefore takes out any tree buffer between a gate and its macro and hangs
the gate on the free (ungated) tree net, within 80 um of it, that puts the
macro clock pin nearest 40 ps ahead of the registers' mean arrival at FF.
The macro inputs and gate enables pay that time in setup, which they have,
and the read paths, the block's longest, gain it. At 1.0 ns in release
1.3 the advance stays 40 ps: the worst gate enable keeps +115.3 ps and the
worst path from a macro read +182.3 ps (run r19g), so neither side needs
the other's time. ``make
check-clock-latency`` holds each macro clock pin within the tree's 30 ps
skew target of that window at FF, scaled by the tree's latency at SS. In
``ccc_m14`` each macro gate is fed by a leaf buffer of its own beside it
(section 13.11).

The tree is routed on M4 to M7 and estimated with M5 wire parasitics. The
port registers of each interface are kept within the sign-off limit on
port register skew, because the port budgets of section 14.4 count from
their mean clock arrival.

12.4 Clock gates of release 1.2
-------------------------------

Release 1.2 has the function of release 1.1 and stops two clocks in the
cycles in which their registers cannot change. Each of the 18 BIST
collars has a gate in front of its macro's clock pin, and each of the 32
in-flight entries has a gate on its same-connection flags. The gates are
listed below.

================  ===============================  ==================================  ===========
Gate              Instance and cell                Enable                              Test enable
================  ===============================  ==================================  ===========
Macro gate        ``u_macro_gate`` in each         ``macro_ce``, the chip enable       ``scan_en``
                  collar, ``ICGx4`` beside the     that the macro takes in that
                  macro's clock pin                cycle
Same-flag gate    ``u_same_gate`` in each          ``~rst_n | alloc_sel[e] |           ``scan_en``
                  entry, ``ICGx1``                 freeing[e] | (|(same_q &
                                                   freeing))``
================  ===============================  ==================================  ===========

The macro gate's enable is the output of the collar's mux, so it is the
function chip enable while the collar's ``active`` flop is 0 and the BIST
chip enable (``test_ce``) while it is 1. Every access, read or write,
therefore gets its clock edge, and no edge comes without one. The gates
act in the four modes of section 9 as follows.

===========  ===========  =====================================  =============================
Mode         ``scan_en``  Macro gate                             Same-flag gate
===========  ===========  =====================================  =============================
``func``     0            follows the function chip enable       follows its enable
``shift``    1            open in every cycle                    open in every cycle
``capture``  0            follows the chip enable that the       follows its enable
                          loaded state gives
``mbist``    0            follows the BIST chip enable           follows its enable, closed
                                                                 while the table is drained
===========  ===========  =====================================  =============================

In ``mbist`` every March C- operation has the chip enable, so the gates
remove no BIST cycle and the count of section 14.6 is unchanged. The
``mbist`` run printed 6,590 cycles at seed 1 in the simulator both with
the gates and with the macro gates held open (run r16). The sign-off
bench check, which runs the bench in Verilator, gives 6,592 cycles (run
r17), as in release 1.0.

A stopped macro gets no edge and holds the read data of its last access.
The macros' own models make their read data unknown after an edge without
a chip enable. Release 1.1 ran the macros on the free clock, so its runs,
and those of the macro gates held open, already showed that no consumer
reads macro data later than the cycle after its access. The consumers in
the RTL were also read for this, as listed below.

=========================  ==================================================
Consumer                   Read of the macro data
=========================  ==================================================
``ccc_ctx_tags``           tag compare, dirty-bit write enable and syndrome,
                           each qualified by ``i_read`` in the cycle after
                           the read edge, and the T register, which loads at
                           the end of that cycle
``ccc_ctx_data``           way select into the R register, whose gate opens
                           in the issue cycle that follows the read edge,
                           with the way taken at the read edge
``ccc_stag``               tag compare qualified by ``i_read``, and the way
                           select of words A and B into the R register, both
                           in the cycle after the read edge
Collar compare             ``compare`` is loaded at the read edge from
                           ``test_ce``, ``test_we`` and ``test_check``, so
                           the read bits are compared in the next cycle
=========================  ==================================================

The same-connection flags of an entry change only on its allocation, which
loads them, on its release, which clears them, and on the release of an
entry that they mark, which clears that bit. The gate's enable is the OR of
these three cases and of reset, so every edge that it removes would have
reloaded the flags with their own value. Reset is kept in the enable so
that the flags start known. The flags are read only through the entry's
block term, which is qualified by its valid flag.

The macro gate's enable is the macro's chip enable, and for the data ways
that follows the tag compare in the same cycle (section 14.2), as does the
dirty-bit write of the tag ways. The tag path therefore ends at the gate's
enable pin, whose clock arrives earlier than the macro's by the gate's own
delay. The routed setup slack of these enables at SS is at worst 228.9 ps
(``make check-macro-slack``, run r17). The worst of them comes from the
segment's connection register through the tag compare; the paths that
start at a tag macro's read have at least 344.3 ps. An enable known a
cycle earlier, from a register alone, as the STag tag gates have, shows
728.4 ps or more, so the exact enable stands and no earlier one was
needed. At 1.0 ns in release 1.3 the worst of these enables keeps
+110.5 ps and the worst path from a tag macro's read +172.4 ps (run
r20), so the exact enable still stands.

The same-flag gate's clock arrives about 110 ps ahead of its flops,
because the tree builder puts a buffer below every gate and balances the
branch. On release 1.2's layout timed at 1.0 ns its enables were 509.6 ps
short after the tree, mostly from a delay cell that slew repair had used
as a load buffer on the ``issue_cycle`` net. With the delay cells kept for
hold repair (section 14.8) they are 113 ps short after the tree in run
r19d and 135 ps in the layout of release 1.3 (run r20), and the repair that
follows the tree closes them. An ``ICGx4`` in place of the
``ICGx1`` did not move the gate later in the tree (run r19e), and an
enable known a cycle earlier would need the allocation and release of the
next cycle, which come from the issue logic of the same cycle.

``make check-macro-gate`` simulates the netlist from a random start state
through scan shift, capture, function and March C- of every group. Each of
the 18 macro clock pins must rise in every shift cycle, and otherwise in
exactly the cycles whose edge finds the macro's ``ce_in`` at 1. ``make
mutants-own-gate`` shows that it fails on a netlist whose macro gates have
their test enable tied low, which the testbench cannot see because it
never shifts scan.

The power saved rests on two parts of different standing. The physical
part is the charge of each macro's clock pin (25 fF) and of the short wire
from its gate, which no longer switch in idle cycles. The wire from the
tree to each gate and the gate's own clock pin still switch in every
cycle. At 0.7 V and 850 MHz a 25 fF pin
takes about 10 uW, so this part is at most about 0.19 mW for all 18 macros.
The macro views charge a fixed energy on every edge of the clock pin
whatever the chip enable, which a compiled SRAM does not, and the power
analysis therefore counts an access in every idle cycle of a free-running
macro. The part of the saving that the views report beyond the pin's load
is an estimate that holds only for those views. The saving of the
same-flag gates is in standard cells and is physical.

The power figures are listed below.

===============================  ==========  ======================================
Figure                           Value       Basis
===============================  ==========  ======================================
Cell power at the workload, TT   6.45 mW     run r17; release 1.1: 8.3 mW, run r12
Macro power at the workload, TT  71.32 mW    run r17: 63.0 mW of per-macro figures
                                             and the views' own, an estimate
Power with macro gates open      113.60 mW   run r16g, ``make gates-open-power``;
                                             estimate
===============================  ==========  ======================================

13 Floorplan
============

13.1 Outline
------------

The die is a rectangle twice as wide as tall. The core is sized for 56%
starting utilization, counted as the synthesized standard-cell area plus
the macro area over the core area. With about 6,500 um2 of cells, an
estimate before synthesis, and 10,534 um2 of macros, the core needs
(6,500 + 10,534) / 0.56 = 30,420 um2, which is about 247 um x 123 um at
2:1. The outline is computed from the measured cell area and fixed at RTL
freeze.

The measured figures are as follows.

=================  ====================
Figure             Value
=================  ====================
Die (um)           261.36 x 130.68
Core (um)          257.04 x 126.36
Cell area (um2)    7,551 (synthesized)
Utilization        55.7%
=================  ====================

These figures were fixed at RTL freeze, at commit ``0187224``, from the
floorplan of the build that ``make signoff`` made from a clean checkout of
that commit. The RTL is frozen from that commit on. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. The changes made since are listed here. The second
correction of a context set writes back a dirty line whose tag word is
stuck, under its corrected tag, before the word is invalidated (section
7.2). Its reason is the open half of second-review case S4, where that line
was invalidated unsaved and ``CTX_LOST`` reported the loss. It changes only
the issue control (``ccc_issue``) and keeps the eviction buffer state off
the slot choice (section 3.1). On the same flow, synthesis gave 44,973
cells with it against 44,855 without it, and placement at SS gave worst and
total setup slack of -128.1 ps and -851.2 ps against -119.6 ps and -2,012.7
ps, with the worst path on the unchanged slot choice.

Release 1.6 lifted the freeze. ``rtl/`` holds release 1.5's function,
which release 1.5 carried as ECO patches, the parameter ``CTX_DATA_BITS``
that ``ccc_m14`` needs (section 10.3) and the function mends of release
1.7. Every level is laid out from ``rtl/`` with the flow as it stands
(section 13.12).

13.2 Macro rows
---------------

The macros stand in two rows along the core's long edges, each 42 um tall,
which leaves a band of about 123 - 2 x 42 = 39 um between them. The macro
pins all lie on one 42 um side, with read data in the lower 18 um, write
data above it, and address, enables and clock at the top. The macros
therefore stand in facing pairs, R0 beside MY, with a pin channel of 10 to
12 um between the two macros of a pair. Pairs abut on their pin-free
sides. Both rows stand R0 and MY, which puts the tag read data and the
data macros' enables next to the band, the two ends of the tag path.

With 11 um channels a pair of 256x64 macros is 44.4 um wide and a pair of
256x32 macros 27.7 um. The rows are as follows.

===========  =========================================================  ========
Row          Pairs, west to east                                        Length
===========  =========================================================  ========
North        context tags (2 pairs), STag tags (1 pair), STag data      172 um
             (2 pairs)
South        context data, one pair per way (4 pairs)                   178 um
===========  =========================================================  ========

The north row ends flush with the core's east edge, so it begins about
247 - 172 = 75 um from the west edge. The south row is centred under the
context tags, which keeps the tag compare between them short, so its
centre lies 75 + 27.7 = 103 um from the west edge and it begins about
14 um from that edge. The north-west corner, about 75 um wide, holds the
APB bridge, the register file and the BIST controllers. Each macro is
surrounded by a 2 um keep-out, where the rows are cut back.

13.3 Regions
------------

The logic is placed from the data flow, west to east, as follows.

==========================  ==================================================
Region                      Contents
==========================  ==================================================
North row                   context tags centred above the context data row,
                            with the STag tags and STag data to their east
South row                   context data, one pair per way (TCP/MPA word and
                            DDP word)
Band, west end              descriptor register and in-flight table
Band, below context tags    issue and tag compare
Band, above context data    way select and SEC-DED
Band, east of those         FPDU arithmetic and STag checks
Band, east end              result buffer and result port registers
North-west corner           APB bridge, register file, BIST controllers of the
                            north row
Pin channels                collars, and the AXI port registers near the south
                            edge
==========================  ==================================================

13.4 Pins
---------

The pin edges follow the receive pipeline: descriptor in on the west edge,
result out on the east edge, context memory on the south edge below the
context data row, and APB, clocks, resets and test on the north edge. Pins
on the north and south edges are on M5 and pins on the east and west edges
on M4, each across its edge in the layer's own direction, on tracks of
0.048 um. The floorplan script places every pin itself, in bit order, on a
track, so the positions are the same in every build.

A pin is placed only where logic reaches its edge. The south row covers
the south edge from 25.97 um to 203.72 um, and its pairs abut, so logic
reaches that stretch only in the four 11 um pin channels. A pin in front
of a macro would be wired along the 2.16 um core margin under the row to
the nearest channel, and the margin has few tracks. The write address and write data go to the four
pin channels, a quarter in each, since the eviction buffer takes its line
from the context data macros of every way. The write response, read
address and read data stand east of the row, in the miss unit's column and
below the STag data macros that a fill also writes. At 0.192 um a channel
holds its 52 pins in 9.8 um of its 11 um, and the 204 read pins take 39 um
of the 53 um east of the row. The west strip beside the in-flight table is
left free.

The descriptor pins are centred on the band between the macro rows (46.16
um to 84.40 um), where the descriptor register stands. The result pins end
at the north row's keep-out, since the north row reaches the east edge of
the core and covers the east edge above 84.40 um. The north pins end at
the north row's keep-out, above the APB bridge.

The plan is listed below, with ranges measured along the edge from the
die's lower left corner, from the first pin's centre to the last. The AXI
prefix ``m_axi_`` is left out.

=====  ===========================  ===================  =====  ==========  ====  ======================================
Edge   Group                        Range (um)           Layer  Pitch (um)  Pins  Pins at the ends of the range
=====  ===========================  ===================  =====  ==========  ====  ======================================
South  AXI write, way 0 channel     43.308 to 53.100     M5     0.192       52    ``awvalid`` to ``awlen[5]``
South  AXI write, way 1 channel     87.708 to 97.500     M5     0.192       52    ``awlen[6]`` to ``wdata[42]``
South  AXI write, way 2 channel     132.156 to 141.948   M5     0.192       52    ``wdata[43]`` to ``wdata[94]``
South  AXI write, way 3 channel     176.796 to 186.204   M5     0.192       50    ``wdata[95]`` to ``wlast``
South  AXI write response and read  205.740 to 244.716   M5     0.192       204   ``bvalid`` to ``rdata[127]``
West   descriptor                   42.108 to 88.428     M4     0.240       194   ``desc_data[191]`` to ``desc_valid``
East   result                       22.716 to 84.396     M4     0.240       258   ``res_data[255]`` to ``res_valid``
North  test, clocks, resets, APB    30.924 to 85.164     M5     0.480       114   ``scan_in[0]`` to ``apb_pslverr``
=====  ===========================  ===================  =====  ==========  ====  ======================================

The pitches are 4, 5 and 10 tracks. Within a group the ports follow in
the order below, each bus from bit 0 upwards, westwards to eastwards on
the south and north edges and from the north end southwards on the west
and east edges.

=========================  ==================================================================
Group                      Order
=========================  ==================================================================
AXI write                  ``awvalid``, ``awready``, ``awid``, ``awaddr``, ``awlen``, ``awsize``,
                           ``awburst``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``wlast``,
                           continued from channel to channel
AXI write response and     ``bvalid``, ``bready``, ``bid``, ``bresp``, ``arvalid``, ``arready``,
read                       ``arid``, ``araddr``, ``arlen``, ``arsize``, ``arburst``, ``rvalid``,
                           ``rready``, ``rid``, ``rresp``, ``rlast``, ``rdata``
Descriptor                 ``desc_valid``, ``desc_ready``, ``desc_data`` in the bit order of the
                           E0 register, which is that of section 3.1 of the interface
                           specification
Result                     ``res_valid``, ``res_ready``, ``res_data``
Test, clocks, resets, APB  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
                           ``test_bist_start``, ``test_bist_done``, ``test_bist_fail``,
                           ``presetn``, ``pclk``, ``rst_n``, ``clk``, ``apb_psel``,
                           ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
                           ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
=========================  ==================================================================

The floorplan writes the ranges that it placed to its pin report, and
stops if a group does not fit its range or a port is left without a pin.

13.5 Layers and power grid
--------------------------

Signals route on M2 to M7 and clocks on M4 to M7, within the limit of M1
to M7. M8 and M9 carry power only. The grid
has M1 and M2 rails, M5 and M6 straps that also cross the macros to reach
their M4 supply pins, M7 straps, and wide M8 and M9 straps. The supply pins
of the block are its M9 straps. The M8 and M9 straps are 2 um wide, the
widest the deck allows, at 6.25 um for each net, so that a bump pad of
16 um covers two straps of its net on each layer. Sign-off feeds each bump
at the points of its net's M9 straps under such a pad.

Static drop is judged with each rail fed from a flip-chip bump array of
50 um pitch, the two rails offset by half a pitch, and with 4.0 mW for each
256x64 macro and 2.5 mW for each 256x32 macro, 63 mW for all 18. The drop
is held to 2.5% of the supply on each rail, about 17.5 mV at the typical
corner's 0.7 V. At 50 um pitch a die of about 250 um x 125 um carries
about 5 x 2 bumps of each rail. The grid is a mesh up to M9, because a
grid that ends on M6 drops far more between bumps 50 um apart.

13.6 Spare cells
----------------

Spare cells stand in clusters over the standard-cell area, so that a
metal-only ECO finds gates near any net. Each cluster holds the 13 LVT
cells below. The kit has no two-input mux, so an AO22 with a spare
inverter on its select takes that role.

==================  =====  ===========================================
Cell                Count  Use
==================  =====  ===========================================
``TIELOx1``         1      ties every input of the cluster low
``TIEHIx1``         1      a constant 1 for an ECO
``INVx2``           2      inverter, or the select of the mux
``BUFx2``           1      buffer
``NAND2x1``         2      NAND
``NOR2x1``          2      NOR
``AOI21x1``         1      AND-OR-invert
``OAI21x1``         1      OR-AND-invert
``AO22x1``          1      two-input mux with an inverter
``DFFHQNx1``        1      plain flop, without scan
==================  =====  ===========================================

The clusters lie on a grid of 21.6 um by 16.2 um, 11 columns by 7 rows
centred on the core. A grid point is left out if its cluster, about 4.8 um
long, would come within 3 um of a macro, which leaves 43 clusters and 559
cells, 1.2% of the 44,855 synthesized cells. The band, the north-west
corner and the region east of the south row hold clusters. No grid point falls in a pin channel, so the channels
hold none, and their nearest clusters are in the band above them.

The cells are named ``spare_COLUMN_ROW_KIND`` and are added after global
placement, then legalized with the rest. Each input, the flop's clock
included, is tied to the cluster's ``TIELO`` by the net
``spare_COLUMN_ROW_low``, and each output is left open.
The tied clock keeps the flop out of the clock tree. The combinational
cells, the tie cells and the tie nets are marked dont-touch, so that repair
neither removes nor resizes them. The flop is not, because a dont-touch
register stops the clock tree builder. The summary of every layout stage
counts the spares on its line ``spare cells``.

An ECO that uses a spare clears the dont-touch marks of the cell and its
tie net, disconnects the inputs it needs from the tie net, connects them
and the output to the nets of the change, and reroutes only those nets, so
that no cell moves and the base layers stay as they are. A spare flop's clock is taken from the
nearest leaf net of the clock tree, and the ECO's timing is then checked
with the tree as it stands.

13.7 ECO stage
--------------

Changes to the routed database are made by the ECO stage, ``make eco
ECO_SCRIPT=FILE``, which reads the final database, runs the edit in FILE
between an incremental start and end of global routing, rebuilds the wires
of the nets that the edit lists, and routes them in detail. It writes
``7_eco.odb`` with its DEF and netlist. A change that adds cells has them
legalized while every earlier cell stays locked in place.

A metal-only change is run with ``ECO_METAL_ONLY=1``. The edit may only
reconnect existing cells, which in practice are spare cells of the nearest
cluster (section 13.6), and the stage stops if a new cell appears. Fillers
and decaps stay where they are, so the base layers of the mask set are
unchanged.

The sign-off of such a run adds a ``[frozen]`` table to a copy of the
sign-off configuration, with the signed-off final DEF as its start. Its
``keep`` list holds ``base_layers`` (the same cells in the same places,
fill included), ``pins``, ``pin_order`` and ``outline``, and its ``except``
list names the spare cells that the change used, with the change as the
reason. The frozen check then fails any cell that was moved, added or
removed outside that list, so a change that needs new base layers cannot
pass as a metal-only one.

The router's detailed pass rips up the neighbours of a rerouted net, even
fixed ones, so the ECO of release 1.1 routes in a scratch session instead.
The edited DEF is read there, every untouched net becomes a special net
whose wires are special wires, and only the touched nets are routed, on
M2 to M4. Their new wires are then spliced into the edited DEF, and every
other line of it, all other wiring included, stays as written from the
1.0 database. The database, netlist and parasitics are rebuilt from that
DEF. No spare is moved, so the ``except`` list is empty.

13.8 Release 1.1 change
-----------------------

Release 1.1 returns status 7 for a tagged offset wrap (interface
specification, section 4.2), made in metal only on the 1.0 layout by
``eco/wrap_status.tcl`` (``make eco-layout``). In the 1.0 netlist, status
bit 0 of a tagged segment is

    ``tagged & ~forced & ~unc & ~len0 & (key_bad | ~pd_bad & wr_bad)``

and one OAI21, the check gate, forms the last term from the inverted C1
flags. The change replaces the check gate's ``~wr_bad`` input by
``~(wr_bad | wrap & bounds_bad)``, which sets bit 0 on top of status 6
and so gives 7, and leaves every other status unchanged. The script finds
the check gate from the D pins of the result buffer's status bit 0, the
bounds gate as the one cell that reads all four C1 bounds flags, and
checks the cell types and pins it expects before it edits anything.

=====================  ====================================================
Spare cell             Use
=====================  ====================================================
``spare_9_3_inv_0``    ``r_to_len[48]`` from the carry flop's QN
``spare_9_3_flop``     ``c1_wrap``, clocked by the C1 stage's gated clock
``spare_9_3_oai``      ``wr_bad | (wrap & bounds_bad)`` from the inverted
                       flags
``spare_9_3_inv_1``    its inverse, into the check gate
=====================  ====================================================

The wrap flop takes its clock from the leaf of the C1 stage's gated clock
that drives the other C1 flags, as the RTL's ``c1_wrap`` is clocked. A flop
on the free-running clock would need a hold mux, a second net to the
gate's enable and an AO22 with an inverter, and would load the flag on
every cycle. The gated leaf already has the enable's timing and its
skew to the other flags, and it keeps the flop's power to the cycles in
which the C1 stage loads.

The cluster ``spare_9_3`` is the nearest free one, 9.7 um (Manhattan) from
the centre of the cells it joins. Nine nets are rerouted: the four new
ones (``eco_wrap_d``, ``eco_wrap_n``, ``eco_wrap_or_wr_bad``,
``eco_wrap_and_wr_ok``), the three that gain a spare input (the carry
flop's output, the C1 clock leaf and the bounds gate's output), the
inverted ``wr_bad`` flag, which moves from the check gate to the spare
OAI21, and the cluster's tie net, which lets go of seven inputs. They
were routed on M2 to M4, so the masks from V4 up keep the 1.0 shapes, and
M1 to M4 with V1 to V3 carry the change. The run record of release 1.1
gives the timing and the sign-off figures.

13.9 Square level ccc_sq
------------------------

The NIC's second die gives the block a square slot of at most 32,000 um2.
The level ``ccc_sq`` builds the same RTL, testbench and constraints as
``ccc`` into a square outline, with the pin edges of
section 13.4 (descriptor west, result east, AXI4 south, APB and test
north). Its layout settings are in ``flow/levels/ccc_sq`` and its sign-off
configuration is ``signoff/ccc_sq.toml``.

The core is sized for 60% starting utilization of release 1.3's
synthesized cells and the macros, (7,606.0 + 10,533.6) / 0.60 = 30,233
um2, which is a core of 173.88 um (322 row pairs, 3,220 sites) and a die
of 178.2 um with the margins of section 13.1. The figures are as follows.

=================  ====================
Figure             Value
=================  ====================
Die (um)           178.2 x 178.2
Die area (um2)     31,755
Core (um)          173.88 x 173.88
Cell area (um2)    7,606.0 (synthesized)
Utilization        60.0%
=================  ====================

A context data row of section 13.2 is 177.8 um long, more than the core's
width, so the macros stand in two stacked rows under the north edge, 4.32
um apart, against the east edge. Each row holds two context ways, the
data pair of the first way, the tag pair of both, the data pair of the
second way, and then an STag data pair. The tag read, the four-way compare
and the hit-way select thus reach either data pair of a row within about
36 um of the tag channel. The STag tag pair stands under the STag data of
the second row. The rows are as follows.

=========  ==================================================================  ========
Row        Pairs, west to east                                                 Length
=========  ==================================================================  ========
Upper      context data way 0, context tags ways 0 and 1, context data way     161 um
           1, STag data words 0 and 1
Lower      context data way 2, context tags ways 2 and 3, context data way     161 um
           3, STag data words 2 and 3
Third      STag tags, centred under the STag data of the lower row             28 um
=========  ==================================================================  ========

Rows of cells 8.64 um deep separate the macros from the north and east
edges, and the rows begin 4.2 um from the west edge. The logic lies in
one block of 173.88 x 75 um south of the rows, into which every pin
channel opens. Run r28 compares this plan with three stacked rows at the
north or the south edge.

The pins keep the pitches of section 13.4. The AXI4 write and read
channels run as one group centred on the south edge, the descriptor and
the result are centred on the context tags' height on the west and east
edges, and the north group is centred on the north edge. The grid is that
of section 13.5 with the M8 and M9 straps offset by 1 um, so that the last
straps of both nets end inside the square core. Each rail is fed by 16
VDD and 9 VSS bumps on the same 50 um array.

13.10 Release 1.5 functional ECO
--------------------------------

Release 1.5 added ``REJECT_COUNT`` and ``REJECT_LOG`` (interface
specification, section 5.1) to the layouts of both levels, release 1.3's
``ccc`` and release 1.4's ``ccc_sq``, as described below. Release 1.7
replaces both ECO layouts with layouts from the RTL (section 13.12). The
ECO's files stay in ``eco/``, and its targets run in a checkout of
``81b13a8``. There the RTL and testbench stay as released, and
``eco/rtl.patch`` and ``eco/tb.patch`` are applied to a copy (``make
eco-src``). The patch puts the count and log into a module of their
own, ``ccc_reject``, which the register file instantiates, decodes and
reads.

The result port's handshake reaches only a free-running take flop
(``taken``). The taken result's status and connection ID go into a capture
register on a clock gate enabled by ``res_valid``, and the count and log,
each on a clock gate of its own, update from the capture register one
cycle later. Every new flop is a scan flop, 74 in all.

``make eco LEVEL=ccc`` and ``make eco LEVEL=ccc_sq`` start from the level's
released database, which the frozen flow rebuilds byte for byte, and run
the stages below. Each stage saves a database and the lists of the cells it
added and the nets it touched, and the next stage starts from them.

==========  =================================================================
Stage       Work
==========  =================================================================
cells       The patched RTL is synthesized whole, as the reference of the
            equivalence check. The new cells are synthesized apart, from
            ``ccc_reject`` and the hookup ``eco/ccc_regs_eco.v``, which
            takes the released register file's flops at their inverted
            outputs and folds the new read data into the next state of the
            released response flops, so that no released cone is rebuilt.
7_1_patch   The new cells and nets are made under ``u_regs``, the flops as
            scan flops. Their inputs join the released nets by query: the
            request flops' outputs, the result port's nets inside its port
            buffers, the core reset and the scan enable trees. The
            handshake is tapped through a buffer of its own beside its
            driver.
7_2_place   Each new cell starts at the mean place of the cells that it
            shares a net with, each clock gate among its flops. Filler is
            taken out, every released cell is locked, and the new cells are
            legalized into free sites. The take flop's clock pin then
            moves to the free leaf whose buffer is nearest. Each new clock
            gate takes the net that feeds its nearest leaf buffer and is
            placed beside that buffer, with a BUFx8 of its own among its
            flops when the buffer is more than 20 um away. Released clock
            pins listed in ``eco/clock_pins.txt`` take their clock through
            a BUFx4 beside them.
7_3_scan    The released chains are traced from their ports. Each new flop
            goes to the chain that is shortest at that moment, and each
            chain opens the link of two ``clk`` flops that is nearest to the
            new flops, with a lockup latch where the capture clock arrives
            more than 30 ps after the launch clock.
7_4_repair  Slew, setup and hold of the new nets, on the released
            parasitics and placement estimates, with every released cell
            held at its size and the clock, reset and scan enable trees
            held.
7_5_route   The nets whose pins changed lose their wires and are routed
            again, globally then in detail.
7_6_hold    Hold on extracted wires, with hold cells on the nets that still
            miss, and the split nets routed again.
6_final     Fill, the final database, netlist and parasitics, and the GDS.
==========  =================================================================

Each level's ECO has its own sign-off configuration, ``signoff/ccc_eco.toml``
and ``signoff/ccc_sq_eco.toml``. Each includes the level's limits and the
goals of its release, takes the patched RTL's netlist as
``files.synth``, and compares the layout with the released DEF in a
``[frozen]`` table that keeps the pins, pin order, outline, placement and
clock tree. The new gates, flops and clock buffers are listed under
``except``, and on ``ccc`` the two STag data macro gates, whose clock pins
read 67.2 and 66.8 ps at TT on sign-off's parasitics of the released
layout, above the 60 ps limit, and now take their clock through buffers of
their own (run r36). No released cell may move or change size, and the
cells added and nets routed again are recorded.

Every clock pin of a routed layout, flops, latches, clock gates and
macros, is held to 60 ps of slew at TT on sign-off's own parasitics by
``make check-clock-pins``. Sign-off's clock slew figure judges the flop
and latch clock pins only (run r36).

13.11 Memory derivative ccc_m14
-------------------------------

``ccc_m14`` is the function of ``ccc``, ``REJECT_COUNT`` and
``REJECT_LOG`` included, with the 14 macros of section 10.3, at 1.0 GHz in
``func`` and ``mbist``. It takes the slot of ``ccc`` in the NIC's
floorplan, so it keeps ``ccc``'s outline (section 13.1), its pins in the
places of section 13.4, its M9 supply straps, on which the NIC's bumps
land, and its ports, clocks, modes and port budgets in picoseconds. The
pipeline, the latency of 6 cycles, the hit interval of 2 cycles, the
same-connection interval of 2 cycles, ``INFLIGHT_DEPTH`` 32 and the 12
scan chains are those of ``ccc``. The sign-off configuration
``signoff/ccc_m14.toml`` includes the locked ``signoff/ccc_m14.limits.toml``.
A ``[frozen]`` table in that configuration holds the layout to the
database of ``ccc``, built first in the same build folder, in its pins,
pin order, outline and M9 straps.

The limits of the derivative are listed below. Its testbench figures are
held to the limits of section 15.1, and the cell energy is the release
goal of ``ccc``, which the sign-off configuration carries beside the
limits.

=================================  ============================================
Figure                             Limit
=================================  ============================================
``clk`` period                     1.0 ns in ``func`` and ``mbist``
Power at the workload, TT          at most 95 mW
Standard-cell area                 at most 9,950 um2
Die area                           at most 34,155 um2, aspect 1.99 to 2.01
Static drop                        at most 2.5% on each rail, with 8.0 mW for
                                   each ``fakeram_256x128``, 4.0 mW for each
                                   ``fakeram_256x64`` and 2.5 mW for each
                                   ``fakeram7_256x32``
Cell energy per cycle              at most 8.82 pJ, power less macro power,
                                   times the period
=================================  ============================================

The outline follows from the budgets of section 13.1. The macros take
10,534 um2 as in ``ccc`` (section 10.3), and ``ccc``'s core of 257.04 x
126.36 um is 32,480 um2, so 56% starting utilization leaves
0.56 x 32,480 - 10,534 = 7,655 um2 for standard cells, against 7,551 um2
synthesized for ``ccc``. The die of 261.36 x 130.68 um is 34,155 um2 at an aspect of 2.00.
The drop analysis takes 8.0 mW for each 256x128 macro, the 4.0 mW per 64
bits of a 256x64, so the macros count 4 x 8.0 + 4 x 4.0 + 6 x 2.5 = 63.0 mW
as in ``ccc``.

The macro rows of section 13.2 do not carry over. A 256x128 macro is 84 um
tall, two thirds of the core's 126.36 um, and a row of 84 um macros and a
row of 42 um macros with their keep-outs and a band of logic between them
do not fit in that height. The 42 um macros can stand two high beside the
tall ones, in columns of 84 um. Two columns face each other across a pin
channel of 10 um for the 256x128 and 256x64 macros and 8 um for the tags,
columns back to back stand 0.54 um apart, and stacked macros 0.96 um,
since macros that share an edge left M1 to M4 spacing faults at it (run
r34). The columns are as follows.

=======================================  ============  =========
Column pair                              Width (um)    Height
=======================================  ============  =========
Facing pair of 256x128 macros            43.4          84 um
Two facing pairs of 256x64, stacked      43.4          84 um
Two facing pairs of 256x32, stacked      24.7          84 um
One column of two 256x32, stacked        8.4           84 um
=======================================  ============  =========

The north pins end at 85.16 um and the core's east edge lies at 259.20 um,
so 172 um of the north edge lies east of them, less the 2 um keep-out.
Two pairs of ways, their tags, the STag data pair and the STag tags take
2 x 43.4 + 24.7 + 43.4 + 8.4 plus four gaps of 0.54 um, or 165.6 um, in
one 84 um deep block under that edge. The column that is left over faces
a strip of at least 4 um at the block's end, which carries its pins and
the result pins above the block down to the logic.

The limiting macro paths are the chip and write enables and the addresses
from the issue stage. In ``ccc`` at 1.0 GHz they give the worst macro
endpoint, a macro gate enable at +110.5 ps (run r20), while read data has
about 60 ps more slack. Each macro is therefore turned so that its
enables, address and clock face the logic and its read data lie at the
far end, and the context tags stand beside those pins, so that the
tag-to-enable path of section 14.2 stays short. Under the north edge this
is the macro flipped about its horizontal axis. The two macros of a
facing pair need mirrored orientations, so one of them stands MX and the
other R180. A flipped macro's pin offsets from the M4 track grid are
mirrored too, so its origin is chosen for its own orientation, such that
every M4 pin centre falls on a track.

The AXI write pins of ``ccc`` stand in four clusters that face the pin
channels of its south row of eight macros (section 13.4). Four tall
macros in a south row would leave two channels, each 84 um deep, between
those pins and the logic. ``ccc``'s worst setup path starts at
``m_axi_awready`` with +31.3 ps at 1.0 ns (run r20), and about 42 um more
wire takes it below zero. The south edge is therefore kept open onto the
logic. The first plan to try puts a block of the tall macros under the
north edge, east of the APB and test pins, with the logic south of it, as
the square level's rows stand under its north edge (section 13.9). It
keeps channels for the way data and the BIST buses.

The plan is chosen from the placed and routed results of at least three
trial plans, this one among them (run r34). Each is compared on routing
overflow, wire length, the setup of the AXI port paths, the tag-to-enable
path and the read-data paths, and on the macro paths by pin group
(enables, address, write data, read data and gate enables) against 60 ps
of setup slack. Four plans were placed and routed (run r34): the block
with the STag macros at its west end, the same block with the context ways
at its west end, the ways along the south edge as in ``ccc``, and the
second block upright for comparison. The block with the context ways at
its west end is the level's plan (``north_block_ctx_west``). From west to
east it holds the ways 0 and 1 as a facing pair, their four tags stacked
in a facing pair, the ways 2 and 3, the STag data stacked in a facing
pair, and the STag tags facing a 6.33 um east strip. Every macro is
flipped. It routed at +61.1 ps of setup at SS with one gcell edge over
capacity and 662,023 um of wire, every macro pin group at +140.3 ps or
more and the AXI4 paths at +82.6 ps (inputs) and +79.0 ps (outputs). The
plans' figures side by side and the choice are in record r34. Run r35
closed the chosen layout and failed sign-off's ``sdc`` check alone (the
256x128 views lacked the doubled derate), and run r37 laid it out again
with the mended constraints and signed it off (record r37).

A macro clock pin loads 25 fF, and an ``ICGx4`` that drives it through a
long wire exceeds the clock-pin slew limit of 60 ps at TT. Each macro
gate therefore stands beside its macro's clock pin and takes its clock
from a buffer of its own on the free tree net that gives the macro its
clock advance (section 12.3). In ``ccc_m14`` that buffer is a ``BUFx4``
beside the gate. In ``ccc`` and ``ccc_sq`` it is a ``BUFx12`` at the tree
buffer, so the long wire to the gate hangs on it and the leaf net stays
short for the leaf's other sinks. The gate's clock pin, the
macro's clock pin and the gate's enable are judged separately. Every
clock pin must keep its slew at or under 60 ps at TT on sign-off's
parasitics (``make check-clock-pins``), and every gate enable must keep
the 60 ps margin of the macro paths (``make check-macro-slack``).

13.12 Release 1.7 layouts
-------------------------

Release 1.7 lays out every level from ``rtl/`` with the flow as it stands,
``ccc`` and ``ccc_sq`` with two ``fakeram_256x64`` a way and ``ccc_m14``
with one ``fakeram_256x128`` a way, each with the floorplan, pins and grid
of its section above. These layouts replace release 1.3's ``ccc``,
release 1.4's ``ccc_sq`` and the release 1.5 ECOs of both. ``ccc`` and
``ccc_sq`` were built in clean clones of commit ``f554812`` (run r39),
``ccc_m14`` in a clean clone of ``29a641b`` (run r38), and their sign-off
(section 15.8) gives the figures below, with the worst clock pin from
``make check-clock-pins``.

=================================  =================  =================  =================
Figure                             ``ccc``            ``ccc_sq``         ``ccc_m14``
=================================  =================  =================  =================
Setup at SS, ``func``, ``mbist``   +32.3 ps           +80.8 ps           +68.6 ps
Hold at FF, every mode             +4.63 ps           +4.80 ps           +4.48 ps
Power at the workload, TT          80.32 mW           80.40 mW           78.98 mW
Standard-cell area                 9,720.3 um2        9,704.0 um2        9,687.8 um2
Cells, synthesized / placed        47,120 / 54,347    47,120 / 55,155    47,388 / 54,831
Clock skew / port skew             49.7 / 26.2 ps     63.8 / 26.4 ps     55.4 / 27.5 ps
Worst clock pin at TT              45.4 ps, a clock   50.6 ps, a scan    46.0 ps, a scan
                                   gate               lockup latch       lockup latch
Static drop, VDD / VSS             1.08% / 1.20%      0.70% / 0.80%      1.19% / 0.91%
=================================  =================  =================  =================

14 Timing budget
================

14.1 Clock budget
-----------------

At 1,176 ps with 35 ps of setup uncertainty and 5% late derates, a path
between registers has about 1,080 ps. A path into or out of a macro keeps
60 ps of setup slack after routing, so that the collars do not consume the
memory margin, which leaves it about 1,020 ps. Macro delays are taken with
10% derates because their views are typical only. Every figure in this
section is an estimate before synthesis and placement.

14.2 Tag path
-------------

The tag path runs from the tag macro's clock to the enables of the hit
way's data macros. It must finish within the tag macro's read cycle,
because the data ways are read only once the hit is known. Its budget is
as follows.

===================================  ========
Step                                 Delay
===================================  ========
tag macro clock to output            240 ps
four-way compare                     105 ps
hit way select                       50 ps
wire to the farthest data macro      100 ps
collar mux                           30 ps
data macro setup                     55 ps
Total                                580 ps
===================================  ========

That leaves about 440 ps against 1,020 ps.

14.3 Data path
--------------

The data path, from the data macros' clock through way select and the
syndrome to the R register, takes about 670 ps. The address and read-data
pins at the far end of a pin channel add about 40 ps of wire, for about
710 ps against 1,020 ps.

14.4 Port budgets
-----------------

Every port is registered inside the block. The budgets below are the
delays outside the block, counted from the mean clock arrival at the port
registers. Inputs and outputs of one interface have the same budget. The
time left inside is the period less the budget and the setup uncertainty,
before derates.

=================  ==========  ===============  ====================
Interface          Clock       Outside budget   Left inside
=================  ==========  ===============  ====================
Descriptor         ``clk``     530 ps           611 ps
Result             ``clk``     470 ps           671 ps
AXI4 master        ``clk``     640 ps           501 ps
APB                ``pclk``    45% (4,500 ps)   5,465 ps
Test pins          ``clk``     40% of period
=================  ==========  ===============  ====================

The AXI budget is the largest because context memory sits across the die.
The inside path of every other port is one register, at most the reset
gate of section 8.1, and the wire to its pin. ``desc_valid`` and
``res_ready`` also pass the credit logic of section 14.5 before their
registers, about 380 ps and 450 ps at SS in the layout of run r07 (record
r11), which is within the time left inside. The paths from ``rst_n`` to the seven
gated handshake outputs are the only paths from an input port to an output
port, and section 9 gives their timing. The AXI port registers stand near
the south edge, so every budget leaves a wide margin. In ``shift`` and
``capture`` every port except the APB ports has 40% of the period.

14.5 Credit loop and output buffer
----------------------------------

The credit loop of section 5 is 8 cycles from an issue to the next issue
that can use the same credit, or 10 cycles with a registered credit
return. At one issue every 2 cycles the loop needs 4 or 5 credits. The
output buffer has 6 entries, so ``hit_interval_cycles`` stays 2 with one
credit to spare.

14.6 MBIST cycle count
----------------------

The cycles of one BIST start are as follows. The design figure of section
1 is that of a clean cache.

==============================  ==================  ================================
Step                            Cycles              Basis
==============================  ==================  ================================
Drain                           tens                in-flight table, pipeline and
                                                    fill buffers
Whole-cache flush               1,024 to about      256 sets of a probe and an
                                10,300              action, 4 cycles each, or 1,024
                                                    dirty lines at about 10 cycles
                                                    each
March C-, groups in parallel    5,126               2 x 10 x 256 operations, start
                                                    and return
Start to done                   about 6,200 to      limit 40,000
                                15,500
Initialization walk             256                 after done, before ``READY``
==============================  ==================  ================================

The testbench measures the count from start to done in its ``mbist`` run,
which printed 6,592 cycles at seed 1 with the dirty lines of its traffic.
At 1.0 ns the same run printed 6,664 cycles (run r20). The
testbench's APB accesses run on the 100 MHz ``pclk``, so the traffic ahead
of the start, and with it the dirty lines that the flush writes back,
differ with the ``clk`` period. Run r22 showed it: in the simulator the
RTL of releases 1.2 and 1.3 both give 6,590 cycles at 1.176 ns and 6,668
at 1.0 ns (record r20, section 9).

14.7 Cell area and threshold flavours
-------------------------------------

The cell count of about 50,000 and the cell area of about 6,500 um2 are
estimates from before synthesis. The trial synthesis at a table depth of
32 gave 44,533 cells, and the cell area is measured at RTL freeze. LVT is
the main flavour. SLVT is held to 25% of the cells.

The sign-off limits hold the synthesized count under a ceiling of 100,000
cells, twice the estimate. Synthesis settings alone move the count by about
half (the mapping script, the adder map and the threshold flavours), so
the ceiling bounds a netlist that has grown by mistake and the estimate is
compared with the synthesized count in the README.

14.8 Release 1.3 speed grade
----------------------------

Release 1.3 runs ``clk`` at 1.000 ns in ``func`` and ``mbist``, with the
function, outline, pin plan and port budgets of release 1.2. The port
budgets stay in picoseconds, so the time left inside each port shrinks by
176 ps, as listed below.

=================  ===============  ====================  ====================
Interface          Outside budget   Left inside, 1.176    Left inside, 1.000
=================  ===============  ====================  ====================
Descriptor         530 ps           611 ps                435 ps
Result             470 ps           671 ps                495 ps
AXI4 master        640 ps           501 ps                325 ps
=================  ===============  ====================  ====================

At 1,000 ps a path between registers has about 915 ps and a macro path,
which keeps 60 ps of setup slack, about 855 ps. The tag path of section
14.2 (580 ps) and the data path of section 14.3 (710 ps) fit, so the hit
latency stays 6 cycles and no stage was added.

Release 1.2's own layout, timed at 1.000 ns, missed by 35.0 ps (run r18).
Synthesized and laid out for the new clock, the same RTL met it (run
r19a), so most of the gap was the synthesis and repair aiming at the old
clock. Five changes were made at causes that the path classes and the
layouts showed (record r19). None changes the function, and release 1.2's
placed netlist is proved equal to the new RTL.

- Late port inputs select between sums. ``res_ready`` and ``desc_valid``
  reached the credit counter, the output buffer count and the invalidation
  count through full adders, whose output-to-output arc (``FAx1``, ``CON``
  to ``SN``) the timing model leaves out, so the model of ``res_ready`` was
  optimistic in release 1.2. Each count is now formed without the result
  pop or the missed descriptor slot, and those select among the sums, so
  each port path ends in a select in front of a register.
- The FPDU end that the R stage forms is a 14-bit sum. Its upper half is
  carry-selected at bit 7.
- The upper 32 bits of the tagged offset take only the carry of the lower
  16-bit sum, so their successor is formed beside that sum and selected.
- The delay cells are free for hold repair alone. Slew repair had taken
  them as load buffers: the placement of release 1.2 held 138, and one on
  the ``issue_cycle`` net put the same-flag gate enables 509.6 ps short
  after the tree (run r18).
- The placement's target density is 0.55 in place of 0.62. At 0.62 the
  logic between the macro rows routed at about full use and global
  routing left 21 to 32 gcell edges over the adjusted capacity. At 0.55 it
  spreads toward the emptier ends of the die, and 5 to 7 edges are left.

Two faults of the layout flow showed in the first sign-off of release
1.3 (run r20a) and were mended before its record run.

- The port budgets count from the register whose clock arrives nearest
  the mean (section 14.4). The constraints pick that register when they
  are read, and read before any parasitics they picked one 17 ps ahead of
  sign-off's choice, so the hold repair saw the descriptor inputs 8 ps
  better than sign-off, which failed them by up to 6 ps. Each layout stage
  now reads the constraints again once its parasitics stand, and the
  flow's final hold equals sign-off's.
- A scan chain ran from a synchronizer's first stage through a lockup
  latch to another leaf, and another ended on an APB register that
  ``scan_out`` reads against ``clk``. Section 11.2 gives the rules that
  the chains now keep.

In the layout the scan enable is held to the main clock in no setup check,
because it changes only on the 10 ns test clock, and the ``capture`` mode
times its setup and hold there. The layout's exception is not part of the
sign-off constraints.

15 Verification
===============

15.1 Testbench
--------------

The self-checking testbench is written from the interface specification
alone, independently of the RTL. Its runs are selected by ``+test=NAME``
and a seed (``+seed=N``), and each ends in ``BENCH PASS`` or ``BENCH
FAIL``. Every result is compared on all its bits with a reference model,
in order for each connection, and every run ends with a whole-cache flush
after which the context image in memory must equal the model's. The run
kinds are listed below, with the directed cases of the models' findings
(section 16) that each holds.

================  ==========================================================
Run               Content
================  ==========================================================
``workload``      sustained traffic to cached connections, the throughput
                  and latency figures, and the activity for power
``misses``        misses and dirty evictions with random AXI latency, stalls
                  on every channel and out-of-order read data, hit latency
                  during fills, and model cases M1 and P5
``stag``          STag checks, fills joined by several segments, two misses
                  on one STag, invalidation during a fill and of a fill
                  whose read address waits behind a held one, ``INVAL_BUSY``
                  with the result port held, and model cases M2, P3, P4 and
                  P6
``ecc``           injected single and double errors in every group, correct
                  and replay, repeated single errors, a stuck bit in the
                  tag words of one and of two dirty lines, each written
                  back before the next segment fetches it, also behind a
                  full eviction buffer, ``CTX_LOST``, flagged contexts in
                  the bypass, errors on evicted lines
``ecc_sweep``     single errors on every bit of every group, both words of
                  each data pair included, double errors in every way, two
                  lost tag words, and the in-flight table filled to every
                  depth behind a held STag fill
``resets``        each reset alone in mid-traffic, an access in the first
                  cycle after each reset, test mode, the initialization
                  walk
``flush``         flushes, invalidations and way disable during traffic, a
                  full eviction buffer, AXI error responses, fills that
                  complete right behind a read error, and model cases P1,
                  P2 and P8
``mbist``         BIST per group and from the test pin during traffic, and
                  the March C- duration
``backpressure``  ``res_ready`` toggling and held low, same-connection
                  bursts with an STag miss in the middle, and model case P7
``wrap``          release 1.1: the directed cases of the tagged offset wrap
                  listed below, then 200 random segments
================  ==========================================================

Twelve runs are made: ``misses``, ``flush`` and ``backpressure`` at seeds
1 and 2 and the others at seed 1. The seed 2 runs of ``misses`` and
``backpressure`` also hold one stuck cell in every macro of one type
(``fakeram_256x64`` and ``fakeram7_256x32``), made by the macro simulation
models in a word that their traffic never uses. The ``ecc`` run holds tag
bit 5 of context set 0x7C at 0 in every tag macro (cell 3,975 of
``fakeram7_256x32``), for its directed case of a stuck tag bit. Each of
these runs ends with a BIST of every group, which must report exactly the
macros of that type in ``BIST_FAIL``.

Release 1.1 keeps the RTL and testbench of release 1.0 and applies its
changes to a copy of them, ``eco/rtl.patch`` and ``eco/tb.patch``, whose
design list is ``eco/design.json`` (``make eco-sim``). In that testbench
the reference model makes the wrap check between the access and bounds
checks of the interface specification, section 4.2, and every place that
takes statuses 2 to 6 as STag check outcomes takes status 7 as well. The
``stag`` run must see status 7 among its random segments, and once its
traffic has drained it takes the directed wrap cases below. The sign-off
bench allows twelve runs, so the design list keeps the twelve of release
1.0. ``+test=wrap`` runs the same cases alone, on a block set up for them,
and serves the checks of section 15.4.

The directed wrap cases are written from the interface
specification and are listed below. Each case has a connection of its own,
and for an STag check outcome the reference model must give the same
status. The result's ``STATUS`` must equal the expected one. For a status
other than 0 the connection is then flushed, and its image in memory must
equal the context from before the case. The run prints the number of
cases checked and matched, and passes only when all 13 match.

===============  ==========================================  ======
Case             Segment                                     Status
===============  ==========================================  ======
``wrap``         checks 1 to 4 pass, ``TO + LEN`` is         7
                 2^48 + 1,204
``end_below``    ``TO + LEN`` is 2^48 - 1, beyond            6
                 ``E.LENGTH``
``end_exact``    ``TO + LEN`` is exactly 2^48                7
``end_largest``  ``TO`` 2^48 - 1 and ``LEN`` 65,535          7
``untagged``     the descriptor of ``end_largest`` with      0
                 ``TAGGED`` 0
``key``          a wrap with a wrong key                     3
``domain``       a wrap with another protection domain       4
``access``       a wrap with ``WRITE_EN`` 0                  5
``invalid``      a wrap with ``LENGTH`` 0                    2
``ecc``          a wrap on an STag entry with a double       8
                 error in its data
``last_byte``    ``TO + LEN`` equal to ``E.LENGTH``          0
``past_end``     ``TO + LEN`` one past ``E.LENGTH``          6
``upper_half``   ``TO`` 2^47, no carry, beyond ``E.LENGTH``  6
===============  ==========================================  ======

The testbench prints the following figure lines, which the sign-off limits
hold.

============================================  ==========================  ======
Line                                          Measured in                 Limit
============================================  ==========================  ======
``FIGURE hit_interval_cycles N``              ``workload``: hits to       2
                                              distinct cached
                                              connections, mean interval
                                              over the steady window
``FIGURE same_connection_interval_cycles N``  ``workload``: back-to-back  8
                                              segments of one cached
                                              connection, mean interval
``FIGURE hit_latency_cycles N``               every run with hits: the    8
                                              largest hit latency
``FIGURE mbist_cycles N``                     ``mbist``: all 18 macros    40,000
                                              from start to done
============================================  ==========================  ======

15.2 Results
------------

All twelve runs passed in the sign-off bench check (Verilator) and in the
simulator with four-state values, on the RTL with a table depth of 32 before
its freeze. They gave the figures of section 1 and a largest hit latency of
6 cycles in each run. The same sign-off run measured 98.7% line and 97.5%
branch coverage. Its mutant check caught 28 of 30 mutants of the whole
design and 19 of 20 of the control logic, against bars of 26 and 14. Two
survivors are judged equivalent to the design, though not proved so. In one
the term mutated is contained in another (a fill buffer's error wake-up is
part of its wake-up), and in the other it is always masked (a reset value
qualified by a valid flag that resets to 0). The third changes only how
often a tag clock gate is enabled, which no port shows. Sign-off runs the
testbench again on the frozen RTL and on the netlists.

The register removal of section 17 moved the mutant draw. On the RTL of
commit ``71e4845``, which also holds the stuck-tag write back, the check
caught 27 of 30 and 19 of 20, and two of the survivors showed cases that
the testbench lacked. Each now has a directed case.

* An STag invalidation marks stale a fill whose read address still waits
  (section 6.3, rule 7), so the STag is read twice. The ``stag`` run holds
  ``m_axi_arready`` low behind a context read, places the STag fill in each
  of the four fill buffers in turn, invalidates the STag and counts its
  reads. A copy of the RTL whose stale flag stays clear in that state, in
  one buffer or in all four, reads the STag once and fails.
* A segment whose context read ends in an error replays with status 9 and
  holds no way, so a fill of its set that issues right behind it takes the
  invalid way (section 6.2). The ``flush`` run flushes each of four dirty
  lines of one set in turn and lets the error and the fill data return 0
  to 11 cycles apart, 48 times, and no other line may be evicted. A copy
  of the RTL that takes every operation in C1 as a context producer evicts
  a line at a gap of 3 cycles and fails.

With both cases the check caught 29 of 30 and 19 of 20 (sign-off bench,
coverage and mutants checks on commit ``539e823``). The two survivors left
are judged equivalent, though not proved so, for the reasons in the table
below. Both stay in the draw, inside its bars. The release 1.2 sign-off
(run r17) drew the same two survivors, the first now at line 210 of
``ccc_inflight.v``, and caught 29 of 30 and 19 of 20.

========================  ==================================  ==================================
Place                     Change                              Reason
========================  ==================================  ==================================
``ccc_inflight.v`` 214    a fill buffer's wake-up taken as 1  a buffer raises its error wake-up
                          where a waiting entry takes its     only together with its wake-up, so
                          forced status                       the forced status is the same
``ccc_ctx_tags.v`` 223    the clock gate of the context tag   the extra loads come at issue edges
                          T register enabled in every cycle   and in idle cycles, and the
                                                              register is only read in the issue
                                                              cycle after a lookup loads it
========================  ==================================  ==================================

The testbench does not check the following, because the ports do not show
it or the specification leaves it open.

* A mix-up of ``BIST_FAIL`` bits between two macros of one type and group,
  and faults that March C- finds other than stuck cells, which only the
  duration bound covers.
* Saturation of ``ECC_CORR``, ``ECC_UNCORR`` and ``AXI_ERR``.
* The independence of ``desc_ready`` from ``desc_valid``, and the number of
  output credits.
* Which segment returns status 8 when a lookup finds an uncorrectable tag
  word in a way that is not its own.
* A whole-cache flush during BIST or another whole-cache flush, a
  ``FLUSH_CONN`` of a connection whose fill ended in an error, and every
  context way disabled.
* The victim choice of model case P5 and the buffer holding of model case
  M1, which the ports do not show. Their results and the final memory
  image are checked.

15.3 Project simulations
------------------------

Two more simulations of the project's own complete the checks: a scan
shift simulation through every chain, and a short four-state simulation of
the netlist in which no control output is unknown after reset. Neither has
been run yet (section 17).

15.4 Release 1.1
----------------

The checks of release 1.1 are listed below with the run that gave each
result. CI is the run of ``make ci`` on a clean clone of commit
``10ef6e5``; r14 is the sign-off of the ECO build from a clean checkout
of that commit (runs/r14_eco.rst).

=============================  ==============================================
Check                          Result
=============================  ==============================================
``make eco-sim``               12 of 12 runs end on ``BENCH PASS`` in the
                               simulator, and the ``stag`` run prints 13 of
                               13 wrap cases matched (commit ``10ef6e5``)
sign-off ``design``,           12 runs pass in Verilator, within the bench
``bench``                      check's limits of twelve runs and 40 s (r14)
sign-off ``coverage``,         98.7% of lines, 97.6% of branches; 29 of 30
``mutants``, ``gatesim``       and 19 of 20 mutants caught; every run passes
                               on the synthesized and the final netlist
                               (r14)
``make eco-bench-bites``       on the RTL of release 1.0 the ``wrap`` run
                               fails at ``wrap``, ``end_exact`` and
                               ``end_largest`` (status 6) and the other ten
                               cases match, as listed in the target (CI)
``make eco-bench-bites-bad``   with ``eco/rtl.patch`` applied the ``wrap``
                               run passes, and the check fails as it must
``make eco-mutants``           5 of 5 mutants caught, each by both the
                               ``wrap`` and the ``stag`` run (CI)
``make eco-mutants-bad``       an equivalent mutant added to the list
                               survives, and the check fails naming it
=============================  ==============================================

The mutants change the lines of ``ccc_stag.v`` that release 1.1 adds, on
top of ``eco/rtl.patch``. They are kept in ``tests/cases/eco_mutants/``,
and the cases of the ``wrap`` run that catch each, at commit ``10ef6e5``,
are listed below.

=====================  ======================================  ==============================
Mutant                 Change                                  Failed cases of ``wrap``
=====================  ======================================  ==============================
``wrap_stuck_low``     ``c1_wrap`` held at 0                   ``wrap``, ``end_exact``,
                                                               ``end_largest``
``wrap_stuck_high``    ``c1_wrap`` held at 1                   ``end_below``, ``past_end``,
                                                               ``upper_half``
``wrap_bit_47``        the flag taken from bit 47 of           ``wrap``, ``end_below``,
                       ``TO + LEN``                            ``end_exact``,
                                                               ``end_largest``,
                                                               ``upper_half``
``wrap_after_bounds``  status 7 after status 6 in the order    ``wrap``, ``end_exact``,
                                                               ``end_largest``
``wrap_ahead_of_key``  status 7 ahead of the key check         ``key``, ``domain``,
                                                               ``access``
=====================  ======================================  ==============================

The equivalent mutant of ``make eco-mutants-bad`` writes the flag as
``TO + LEN`` greater than 2^48 - 1, which is bit 48 in another form.

Beyond the directed cases, the random segments of every run are compared
with the reference model, and they return status 7 several hundred times
across the runs (588 times in thirteen runs of an earlier form of the
bench, in which the wrap cases were a run of their own).

The sign-off command draws its own mutants over the whole RTL, and its
draw for release 1.1 holds none in the lines that the change adds, so the
five mutants above stand for them.

15.5 Release 1.3
----------------

Release 1.3 changes four groups of lines (section 14.8) and none of the
function. Its checks are listed below.

================================  ==================================================
Check                             Result
================================  ==================================================
Release 1.2's placed netlist      proved equal to the RTL of release 1.3 by the
against the new RTL               equivalence step (``tools/equiv.sh`` on the
                                  placed netlist of run r17, all 18 macros compared
                                  at their pins), so no change alters the function
Testbench, 12 runs                every run passes in the simulator at the default
                                  period and in the sign-off bench check at 1.0 ns
                                  (run r20)
``make mutants-own``              20 of 20 caught, nine of them on the lines of
                                  release 1.3: seven by the testbench's runs and two,
                                  which pass those runs, by the own runs
``make own-runs``                 ``credit_gaps`` and ``inval_take`` pass on the
                                  RTL (``tests/cases/mutants_survivors.rst``,
                                  section 6)
``make mutants-own-gate``         the macro gate with its test enable tied low is
                                  caught by ``make check-macro-gate`` on its
                                  synthesized netlist, and the unchanged RTL passes
Sign-off mutants and coverage     98.7% of lines and 97.4% of branches covered; 29 of 30 and 19 of 20 mutants caught, the two survivors those of section 15.2 (run r20)
================================  ==================================================

Two mutants of these lines pass every run of the testbench and are not
equivalent. One loses a credit in a cycle with both a result leaving the
output buffer and an empty granted descriptor slot, the other counts a
result taken in the T cycle of an invalidation among the results ahead of
it. The testbench reaches neither case and is not changed, so two own
runs (``tests/own/ccc_own_tb.sv``) drive them through its tasks and
reference model: ``credit_gaps`` leaves 30% of the granted slots empty
while ``res_ready`` is random and then requires the hit interval of 2
cycles (the first mutant gives 8), and ``inval_take`` releases a held
result port at each of 64 offsets from an invalidation and requires
``INVAL_BUSY`` to clear once the results have left (the second mutant
leaves it set at three offsets). ``make ci`` runs both, on the RTL and on
the mutants. The own runs were made after the sign-off of run r20 and are
not part of it.

15.6 Release 1.5
----------------

Release 1.5 adds ``REJECT_COUNT`` and ``REJECT_LOG`` (interface
specification, section 5.1). As for release 1.1, ``rtl/`` and ``tb/`` stay
those of release 1.4, and ``eco/rtl.patch`` and ``eco/tb.patch`` are
applied to a copy of them whose design list is ``eco/design.json``. The
testbench change is written from the interface specification, sections
4.4, 5 and 5.1, independently of the RTL change.

The reference model holds both registers as the register file holds them
after each ``clk`` edge. A result with status 2 to 7 taken on one edge
reaches them on the next, where the count rises by 1 up to ``0xFFFF`` and
the log takes its ``CONN_ID`` and ``STATUS`` with ``VALID`` set. A write to
``REJECT_COUNT`` subtracts bits 15:0 of its data, floored at 0, and a take
that arrives on the same edge is added after the subtraction. A write to
``REJECT_LOG`` clears it only when all 32 data bits equal the register, and
a take on the same edge wins. A core reset clears both, a take on its way
included.

Every run compares both registers with the model after its final flush,
where the compare is exact. The ``stag`` and ``misses`` runs also compare
them once their random traffic has drained, the ``backpressure`` run while
results drain, and the ``resets`` run after its core reset and after its
two APB resets. A compare made while results are still taken accepts a
count between the model's values at the start and the end of the read, and
a log that the model held during the read. An unknown value read from
either register fails. The ``resets`` run also reads both reset values,
and its two accesses outside the register map move from ``0x038`` and
``0x03C`` to ``0x050`` and ``0x054``.

The directed cases listed below run at the end of the ``stag`` run
(``+test=stag +seed=1``), after its wrap cases. The sign-off bench check
accepts at most twelve runs, all of them within 40 s, so the cases join a
released run, as the wrap cases of release 1.1 did, and ``eco/design.json``
keeps the twelve runs of release 1.4. The ``stag`` run takes them because
it already ends with directed cases on a quiet block, because the
rejections that the cases send in bulk carry statuses 3, 6 and 7 of the
STag checks that it exercises, and because its random traffic compares both
registers before the cases start. Its released phases come first and
unchanged, and its final check closes the run after the cases. Between the
two, a ``FLUSH_ALL`` empties the caches and the hot lines are fetched
again, because the cases reuse the sets of the wrap cases and one of them
loses a dirty tag word, which should then hold no other connection's line.
A run by hand without that flush also passed. The cases take the run from
32,277 cycles (``make eco-sim`` on commit ``836b05a``) to 215,916 at
1.176 ns, and its cycle limit rises from 200,000 to 400,000.
``+test=reject`` still runs the cases alone on a fresh block, and it is not
in the design list. Each case prints its name with ``matched`` or
``failed``, and the run passes only when all 11 match.

=================  ==========================================================
Case               Content
=================  ==========================================================
statuses           each status 2 to 7 from an STag entry made for it, read
                   back in the log with the count 1 higher, then a placed
                   tagged and a placed untagged segment, which change
                   neither register
errors             status 9 from a context read error, status 8 from a
                   double error in STag data on a segment that would fail
                   the key check, and status 10 from misses after a lost
                   dirty tag word, none of which changes either register
held               a rejected result held at the port for 200 cycles is not
                   counted, and counts once when taken
burst              three rejections, and later one, last in a burst of one
                   connection, each followed by 500 idle cycles
toggle             120 rejected and 120 placed results alternating with
                   ``res_ready`` random at 50%, read twice while they drain
write rules        the driver's read and write-back with a rejection between
                   them, a subtraction with bits 31:16 of the data set, a
                   write of 0, the floor at 0, and 32 writes of the log
                   value with one bit flipped, all of which are ignored
race               takes on each edge around a write, described below
saturation         65,540 rejections at the hit rate, writes of 0 and 1 at
                   saturation, two rejections while saturated, then the
                   write-back of ``0xFFFF`` with a rejection taken on its
                   edge, which leaves 1
APB reset          ``presetn`` asserted alone while 6 rejected and 6 placed
                   results are taken, all of which both registers hold
                   after it
drain              a BIST start and a ``FLUSH_ALL``, each written while 8
                   rejected and 8 placed results drain at ``res_ready`` 20%,
                   then ``FLUSH_CONN`` and ``INVAL_STAG``, which change
                   neither register
core reset         ``rst_n`` asserted in mid-traffic between the edge that
                   takes a rejected result and the next edge, then a read of
                   each register in the first APB accesses after the reset,
                   which return 0, twice with each register read first once
=================  ==========================================================

The edge on which the register file applies a write depends on the phase
of ``clk`` at the start of the APB transfer, because ``pclk`` and ``clk``
are asynchronous. Every write of the race case therefore starts within
0.02 ns of one phase, the first found that keeps the edges of the two
clocks 0.1 ns apart. A rejected result is held at the port and taken on
an edge counted from the first ``clk`` edge of the transfer. A write to
``REJECT_LOG`` of the word that the take will leave there clears the log
only when the take reached it on an earlier edge, and a bisection over
offsets 1 to 48 finds the first offset whose take meets the write. Three
writes are then made at that offset, at the two before it and at the one
after it. ``REJECT_COUNT`` at 0 written with 1 keeps the take only from
the meeting offset on, and the write-backs of ``REJECT_COUNT`` and of
``REJECT_LOG`` keep it at every offset. The model applies each of these
writes on the edge found, and both the model and the registers must give
the values of section 5.1. In the ``stag`` run of ``make eco-sim``
(1.176 ns) the take 19 edges into the transfer meets the write, and in the
Verilator run at 1.0 ns the take 22 edges into it.

The checks of release 1.5 are listed below with the command that gave each
result, all on commit ``4c2f286``.

==========================  ===================================================
Check                       Result
==========================  ===================================================
``make eco-sim``            12 of 12 runs end on ``BENCH PASS`` in the
                            simulator at 1.176 ns, in 60 s, and the ``stag``
                            run matches 13 of 13 wrap cases and 11 of 11
                            rejection cases in 215,916 cycles
Verilator                   the bench built as the sign-off bench check builds
                            it (``--binary --timing``, warnings allowed), from
                            the files of ``eco/design.json``, and 12 of 12 runs
                            pass with ``+period_ns=1.0``, run one after another
``make eco-mutants``        16 of 16 mutants caught, and every run that they
                            name passes on the unchanged copy (2 min 19 s,
                            four copies side by side)
``make eco-mutants-bad``    the two equivalent mutants survive, and the check
                            fails naming both
``+test=reject``            passes in the simulator at 1.176 ns, 11 of 11
                            cases matched in 183,603 cycles (a run by hand)
Release 1.4 RTL             the ``stag`` run of the patched bench on ``rtl/``
                            fails, each read of ``0x038`` and ``0x03C`` ending
                            in ``apb_pslverr`` and 0 of 11 rejection cases
                            matched (a run by hand)
==========================  ===================================================

The Verilator times of the twelve runs are given below. The ``c112590``
column is one pass on that commit, whose bench and RTL are those of
``4c2f286``. The ``4c2f286`` column gives the range of three passes made
while the machine carried a load average of about 20 on 15 cores, which
slows every run.

============  ===========  ================
Runs          ``c112590``  ``4c2f286``
============  ===========  ================
``stag``      4.5 s        6.5 s to 7.8 s
All twelve    19.9 s       27.8 s to 29.6 s
============  ===========  ================

The mutants change ``ccc_reject.v``, and ``read_mux_swapped`` the read
lines of ``ccc_regs.v``, on top of ``eco/rtl.patch``. Each changes the same
behaviour as its form of commit ``836b05a``, when these lines were part of
``ccc_regs.v``. They are kept in ``eco/mutants/``, and the runs that failed
on each are listed below with the first check of the ``stag`` run that
failed. There, "random" is the compare after its random traffic, "ahead" is
the compare after its wrap cases, and the other names are those of the
cases above.

===========================  ========================================  ======================  ===========
Mutant                       Change                                    Failed runs             First in
                                                                                               ``stag``
===========================  ========================================  ======================  ===========
``take_gated_by_valid``      the take flop clocked only while          ``stag``                random
                             ``res_valid`` is high
``take_ready_dropped``       the take flop set by ``res_valid`` alone  ``stag``,               held
                                                                       ``backpressure``
``status_from_3``            status 2 not counted                      ``stag``                random
``status_to_8``              status 8 counted                          ``stag``                ahead
``status_to_10``             statuses 8 to 10 counted                  ``stag``, ``flush``     ahead
``saturation_removed``       the count wraps past ``0xFFFF``           ``stag``                saturation
``subtract_as_clear``        a write clears the count                  ``stag``                write rules
``floor_removed``            a subtraction below 0 wraps               ``stag``, ``resets``    write rules
``log_clear_no_compare``     every log write clears it                 ``stag``                write rules
``log_compare_31_bits``      ``VALID`` left out of the log compare     ``stag``                write rules
``count_take_before_write``  a take on the edge of a write added       ``stag``                race
                             before the subtraction and its floor
``count_write_over_take``    a take on the edge of a count write       ``stag``                race
                             dropped
``log_write_over_take``      a matching log write wins over a take on  ``stag``                race
                             its edge
``count_reset_missing``      no core reset of the count                ``stag``, ``resets``    random
``read_mux_swapped``         the read offsets of the two registers     ``stag``                random
                             swapped
``log_status_from_port``     the log takes ``STATUS`` from the port    ``stag``,               toggle
                             one cycle late                            ``backpressure``
===========================  ========================================  ======================  ===========

The two mutants of ``eco/mutants_bad/`` are judged equivalent, though not
proved so. No result carries status 1 (interface specification, section
4.4), so ``status_from_1`` counts nothing more. ``capture_enable_ready``
loads the captured result on every edge with ``res_ready`` high instead of
``res_valid``, and a take has both high, so the take flop always meets the
result that it took.

The following are not checked, or stay open.

* The sign-off command, with its bench, coverage and mutant checks, was not
  run for release 1.5. The twelve runs were timed only with Verilator built
  by hand as above, and under load they came within about 10 s of the bench
  check's 40 s.
* The one-edge lag itself. A copy of ``ccc_reject.v`` whose registers take
  a result on its own edge passes the ``stag`` and ``resets`` runs, and the
  race case finds the meeting offset at 20 instead of 19 (a run by hand on
  commit ``4c2f286``). The interface specification places the edge of a
  write only some cycles after the transfer starts, so the lag shows at the
  ports only against that edge.
* The race case takes a write to ``REJECT_COUNT`` and one to
  ``REJECT_LOG`` that start at the same phase to be applied on the same
  edge. Section 5.1 names one edge on which the register file applies an
  access, and the testbench reads that as one offset for every register.
* Section 5.1 also says that writing back a saturated count leaves 0 or the
  rejections taken since the read. The testbench follows the saturation
  rule of the same section, under which the rejections taken while the
  count holds ``0xFFFF`` are not kept, and only a take on or after the
  write's edge remains.
* A write-back of ``0xFFFF`` at saturation is made once, with a take on its
  edge, since each saturation takes about 131,000 cycles.
* The older register compares (``reg_expect``) pass an unknown value. Only
  the compares of the two new registers fail on one.

15.7 Release 1.6
----------------

Release 1.6 verifies ``ccc_m14`` with the testbench of release 1.5 and
checks of the project's own. The derivative's design list sets
``CCC_CTX_DATA_BITS`` to 128 for the RTL and for the testbench, which then
holds the derivative's macro map and a stuck-at model of the
``fakeram_256x128`` for its BIST fail cases. The checks are listed below
with what each requires.

============================  ===================================================
Check                         Requirement
============================  ===================================================
Testbench, 12 runs            Every run of the design list passes on the
                              derivative, with every case of release 1.5, the
                              wrap and rejection cases of the ``stag`` run
                              included, and within the figure limits of
                              section 15.1. A run that holds stuck cells in
                              every macro of one type reports exactly the
                              derivative's macros of that type in
                              ``BIST_FAIL``.
``mbist`` run                 The three sequences of the *Samaipata-CCC BIST
                              programming note* pass on the derivative, all
                              groups started over APB, one group started over
                              APB, and a start from ``test_bist_start``. Every
                              started group shows its done bit,
                              ``test_bist_done`` rises, and each start is done
                              within 40,000 cycles.
``make bist-faults``          14 runs, each with a stuck-at fault in one macro
                              alone. ``BIST_FAIL`` reads exactly that macro's
                              bit of section 11.1, ``test_bist_fail`` is 1, and
                              bits 5, 7, 9 and 11 stay 0.
``make stream-compare``       On the same seeds, the results of every run of
                              the derivative equal those of the same RTL and
                              testbench with ``CTX_DATA_BITS`` at 64, the
                              organization of ``ccc``.
``make mutants-m14``          Every mutant of the lines that ``CTX_DATA_BITS``
                              at 128 selects (the memory array, the wide
                              collar, the fail map and the injection map) is
                              caught by a run.
Lag assertion                 A result taken on edge n is in ``REJECT_COUNT``
                              and ``REJECT_LOG`` from edge n + 1 and not on
                              edge n. The assertion fails on a copy of
                              ``ccc_reject.v`` whose registers take a result on
                              its own edge.
``make check-clock-pins``     Every clock pin, those of the macro gates and
                              the macros included, keeps its slew at or
                              under 60 ps at TT on sign-off's parasitics
                              (section 13.11).
``make check-macro-slack``    The macro paths by pin group, gate enables
                              included, keep 60 ps of setup slack in each trial
                              plan of run r34 and in the layout of run r37.
============================  ===================================================

The lag assertion closes an open item of release 1.5 (section 15.6). The
registers lag the take by one edge, and the ports show that lag only
against the edge on which the register file applies a write, which the
interface specification does not fix. A surviving mutant of
``make mutants-m14`` gets a better test, and the design does not change to
remove it.

The whole sign-off of ``ccc_m14`` with its own configuration ended in
SIGNOFF PASS with its record and then with the release bars in run r37,
and every check above passed on that layout.

15.8 Release 1.7 sign-off
-------------------------

Each level was signed off in its own clean clone with ``make signoff-level
LEVEL=... SIGNOFF_FLAGS=--record`` and then ``--release``. The target runs
the project checks (``make checks``), the sign-off command,
``make check-clock-pins`` and ``make scan-en-timing``, each check with its
bad inputs. The verdicts are listed below (runs r38 and r39).

===========================  ==========================  ==========================  ==========================
Run                          ``ccc``                     ``ccc_sq``                  ``ccc_m14``
===========================  ==========================  ==========================  ==========================
Sign-off, ``--record``       SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
                             (r39)                       (r39)                       (r38)
Sign-off, ``--release``      SIGNOFF PASS, 29 checks,    SIGNOFF PASS, 29 checks,    SIGNOFF PASS, 30 checks,
                             the record among them       the record among them       the record among them
                             (r39)                       (r39)                       (r39)
``make checks``              CHECKS PASS                 CHECKS PASS                 CHECKS PASS
``make check-clock-pins``    PASS, at most 45.4 ps       PASS, at most 50.6 ps       PASS, at most 46.0 ps
``make scan-en-timing``      PASS, 15,093 SE pins, hold  PASS, 15,093 SE pins, hold  PASS, 15,013 SE pins, hold
                             +1.9 ps at FF               +9.4 ps at FF               +18.2 ps at FF
===========================  ==========================  ==========================  ==========================

Sign-off ran the 12 testbench runs in its bench check and on the
synthesized and final netlists, with 98.7% of lines and 97.6% of
branches covered on every level. Its mutants were caught 28 of 30 on
``ccc`` and ``ccc_sq`` and 29 of 30 on ``ccc_m14``, with 18 of 20 control
mutants on each (record r38_release17, section 4). The ``mbist`` run took
6,652 cycles from start to done on every level.

The record runs of r38 on the first layouts of ``ccc`` and ``ccc_sq``
found two faults: the macro gate bench did not find the 64-bit
organization's macros 4 to 7, and 6 and 7 clock gate pins stood above
60 ps at TT. The bench and the macro gate clock buffers were mended, and
run r39 laid both levels out again.

16 Model checking of the ordering rules
=======================================

.. include:: spec_model.rst
   :start-line: 7

17 Open items and estimates
===========================

The figures and items below were estimates before layout, and the table
gives the state of each with the run that measured it. Figures marked as
estimates rest on the typical-only macro views or on areas from before
synthesis.

============================  ==============================  ======================
Item                          Value                           State
============================  ==============================  ======================
Die (um)                      261.36 x 130.68                 fixed at RTL freeze
Core (um)                     257.04 x 126.36                 fixed at RTL freeze
RTL freeze commit             ``0187224``                     declared
RTL change after freeze       ``28143c2`` and ``c8484e6``,    from the synthesis
                              registers constant from reset   report, run r08
                              and second copies removed
RTL change after freeze       ``11ba7f0`` and ``78c24e0``,    second review, case
                              stuck-tag write back            S4
Release 1.1 change            status 7 for a tagged offset    metal-only ECO, run
                              wrap, ``eco/rtl.patch`` on a    r14
                              copy of the frozen RTL
Release 1.2 change            clock gates of the macros and   RTL, section 12.4
                              of the same-connection flags
Release 1.3 change            late port inputs select         RTL, section 14.8;
                              between counts, two sums        release 1.2's netlist
                              carry-selected                  proved equal
Release 1.5 change            ``REJECT_COUNT`` and            functional ECO on both
                              ``REJECT_LOG``,                 levels, section 13.10,
                              ``eco/rtl.patch`` on a copy     run r33
                              of the frozen RTL
Release 1.6 change            release 1.5's function in       RTL, sections 10.3
                              ``rtl/`` and the parameter      and 13.1
                              ``CTX_DATA_BITS``
Release 1.7 change            seven function faults mended    RTL; every level laid
                              in ``rtl/``                     out from it, section
                                                              13.12, runs r38 and
                                                              r39
``INFLIGHT_DEPTH``            32                              set after trial
                                                              synthesis
``CTX_DATA_BITS``             64, and 128 in ``ccc_m14``      set per level,
                                                              section 2.3
Cell count                    about 50,000, and 44,533 in     estimate, see below
                              trial synthesis at depth 32
Cell area                     7,551 um2 synthesized           measured at RTL freeze
Scan chain length             1,227 to 1,228 flops, and       measured, runs r12,
                              1,226 to 1,229 in release 1.3   r14 and r20
Scan chains, release 1.7      1,244 to 1,245 flops, and       measured, runs r38
                              1,238 to 1,239 in ``ccc_m14``   and r39
Unscanned registers           3 synchronizer stages, and the  section 11.2
                              wrap flop in release 1.1
Macro timing                  typical view with 10% derates   estimate
Tag path                      about 580 ps                    estimate
Data path                     about 710 ps                    estimate
BIST start to done            about 6,200 to 15,500 cycles    computed, 6,592
                                                              measured (6,664 at
                                                              1.0 GHz, run r20)
Macro power                   63 mW                           figures of the
                                                              specification
Cell power                    8.3 mW at the workload, TT      measured, run r12
Release 1.2 power             77.77 mW at the workload, TT    measured, run r17;
                              (cells 6.45 mW)                 estimate for the
                                                              macros, section 12.4
Release 1.3 power, 1.0 GHz    79.90 mW at the workload, TT    measured, run r20;
                              (cells 7.52 mW)                 estimate for the
                                                              macros
Release 1.7 power of ``ccc``  80.32 mW at the workload, TT    measured, run r39;
                              (cells 7.97 mW)                 estimate for the
                                                              macros
Scan shift simulation         ``make check-scan-shift``       passes, runs r12,
                                                              r17, r20, r38, r39
Four-state reset simulation   ``make check-reset-sim``        passes, runs r12,
                                                              r17, r20, r38, r39
Macro gates at gate level     ``make check-macro-gate``       passes, runs r20,
                                                              r38 (``ccc_m14``)
                                                              and r39
Hold of every scan link       ``make check-scan-links``       passes, runs r20,
                                                              r38 and r39
Own runs of two cases         ``make own-runs``               pass, in ``make ci``;
the testbench does not reach                                  catch two mutants
Square level ``ccc_sq``       178.2 x 178.2 um, 60.0%         fixed, section 13.9;
                              starting utilization            signed off, runs r30
                                                              and r39
Square level power            80.40 mW at the workload, TT    measured, run r39;
                              (cells 8.02 mW)                 estimate for the
                                                              macros
Hold margins by class         ``make hold-classes``           runs r25, r30, r31
                                                              and r38
Derivative ``ccc_m14``        at least three trial plans,     four, run r34
floorplan                     section 13.11
Derivative layout and         the limits of section 13.11     signed off, runs r37
sign-off                                                      r38 and r39
Derivative power and drop     at most 95 mW at the workload   78.98 mW, drop 1.19%
                              and 2.5% on each rail           at the workload, run
                                                              r38
Derivative checks             section 15.7                    pass, run r37
============================  ==============================  ======================

The trial synthesis was made by the project's synthesis step on the RTL
before its freeze. At ``INFLIGHT_DEPTH`` 16 it gave 33,589 cells, and at 32
it gave 44,533 cells with 14,977 registers. About 650 cells go with each
table entry, so no depth from 8 to 32 reaches the 50,000 cells of the
first estimate, and 32 is the depth nearest to it. The outline is computed
from the cell area measured at RTL freeze. Every counterexample of the
models (section 16) is now a directed case of the testbench (section 15).

The RTL has changed once since its freeze, for a reason from the synthesis
report. Synthesis without the register keep policy found 235 register bits
that are constant from reset and 15 that load the same expression as
another register. Commits ``28143c2`` and ``c8484e6`` remove them without
a change of function, as run r08 records. Synthesis then gives 44,357
cells with 14,733 registers, against 44,855 cells with 14,983 registers
for the frozen RTL, and the outline is unchanged.
