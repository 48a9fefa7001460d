.. ===========================================================================
.. interface.rst : ports, words and registers of ccc
.. ===========================================================================

=====================================
Samaipata-CCC interface specification
=====================================

1 Overview
==========

``ccc`` is the iWARP connection context cache. A segment descriptor from the
parser enters on the west edge, the block finds the connection's context and,
for a tagged segment, the STag entry, and a result word for the placement
engine leaves on the east edge. Misses are filled and dirty contexts written
back over an AXI4 master on the south edge. Configuration, flush commands,
error counters and memory BIST are reached over APB on the north edge.

Every port is registered inside the block. No path runs combinationally from
an input port to an output port, with one exception. ``rst_n`` reaches the
seven handshake outputs ``desc_ready``, ``res_valid``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready`` and ``m_axi_rready``
through the AND gate that follows each of their flops, so that they fall as
soon as the core reset is asserted (section 6). In function mode the path
runs through the asynchronous clear of a reset synchronizer's flops. In test
mode (``test_mode`` 1) the synchronizers are bypassed, and ``rst_n`` reaches
these outputs through gates only.

This edition describes releases 1.1 to 1.6. Release 1.1 differs from
release 1.0 only in the tagged offset wrap of a tagged segment, which
returns a status of its own (sections 4.2 and 4.4). Releases 1.2 to 1.4
have the ports, registers and outcomes of release 1.1, and releases 1.3
and 1.4 run ``clk`` at 1.0 GHz. Release 1.5 adds two registers that count
and log rejected results, ``REJECT_COUNT`` and ``REJECT_LOG`` (section
5.1), and is otherwise release 1.4. Release 1.6 adds the level
``ccc_m14``, which holds the context data of each way in one macro. It has
the ports, registers and outcomes of release 1.5, and four bits of
``BIST_FAIL`` read 0 (section 7).

The design behind these ports is described in the *Samaipata-CCC
specification*, the use of the block in the NIC in the *Samaipata-CCC
integration notes*, and the BIST programming sequence in the
*Samaipata-CCC BIST programming note*.

2 Ports
=======

2.1 Descriptor
--------------

The descriptor port is a valid/ready interface on ``clk``. A transfer takes
place on a rising edge of ``clk`` at which ``desc_valid`` and ``desc_ready``
are both high. ``desc_ready`` never depends combinationally on
``desc_valid``. Once ``desc_valid`` is high, ``desc_data`` must hold until
the transfer.

The ports are listed in the table below.

=================  =====  =====  ========================================
Port               Dir    Width  Description
=================  =====  =====  ========================================
``desc_valid``     in     1      descriptor offered
``desc_ready``     out    1      descriptor accepted on this edge
``desc_data``      in     192    descriptor word, section 3.1
=================  =====  =====  ========================================

``desc_ready`` is high for at most one cycle in every two, in the cycle
ahead of an issue slot that the block grants to a new descriptor. It is low
while ``rst_n`` is asserted, during the initialization walk, while BIST, a
whole-cache flush or a way-disable flush runs, while ``CTRL.ENABLE`` is 0,
when the in-flight table is full and when no output credit is free.

2.2 Result
----------

The result port is a valid/ready interface on ``clk``. ``res_data`` and
``res_valid`` come from registers. Once ``res_valid`` is high, it stays high
and ``res_data`` holds until the transfer.

=================  =====  =====  ========================================
Port               Dir    Width  Description
=================  =====  =====  ========================================
``res_valid``      out    1      result offered
``res_ready``      in     1      result taken on this edge
``res_data``       out    256    result word, section 3.2
=================  =====  =====  ========================================

Every accepted descriptor produces exactly one result. Results of one
connection leave in the order in which their descriptors were accepted.
Results of different connections may leave in any order.

2.3 Context memory (AXI4 master)
--------------------------------

All transfers are single beats of 128 bits (``AxLEN`` 0, ``AxSIZE`` 4,
``AxBURST`` INCR, ``WSTRB`` all ones, ``WLAST`` 1). Addresses are 16-byte
aligned. The block never asserts ``m_axi_wvalid`` before ``m_axi_awvalid`` of
the same write has been accepted.

=======================  =====  =====  ==================================
Port                     Dir    Width  Description
=======================  =====  =====  ==================================
``m_axi_awvalid``        out    1      write address valid
``m_axi_awready``        in     1      write address ready
``m_axi_awid``           out    4      write ID, the eviction buffer entry
``m_axi_awaddr``         out    40     write address
``m_axi_awlen``          out    8      0
``m_axi_awsize``         out    3      4
``m_axi_awburst``        out    2      1 (INCR)
``m_axi_wvalid``         out    1      write data valid
``m_axi_wready``         in     1      write data ready
``m_axi_wdata``          out    128    context entry, section 3.3
``m_axi_wstrb``          out    16     all ones
``m_axi_wlast``          out    1      1
``m_axi_bvalid``         in     1      write response valid
``m_axi_bready``         out    1      write response ready
``m_axi_bid``            in     4      write response ID
``m_axi_bresp``          in     2      write response
``m_axi_arvalid``        out    1      read address valid
``m_axi_arready``        in     1      read address ready
``m_axi_arid``           out    4      read ID, the fill buffer (0 to 3)
``m_axi_araddr``         out    40     read address
``m_axi_arlen``          out    8      0
``m_axi_arsize``         out    3      4
``m_axi_arburst``        out    2      1 (INCR)
``m_axi_rvalid``         in     1      read data valid
``m_axi_rready``         out    1      read data ready
``m_axi_rid``            in     4      read ID
``m_axi_rdata``          in     128    context or STag entry
``m_axi_rresp``          in     2      read response
``m_axi_rlast``          in     1      last beat, always 1
=======================  =====  =====  ==================================

A context is read from and written to ``CTX_BASE + 16 * connection ID``. An
STag entry is read from ``STAG_BASE + 16 * STag index``. Both addresses are
taken modulo 2^40. STag entries are never written. At most four reads are
outstanding, one for each fill buffer, each with its own ID. Read responses
may return in any order. At most two writes are outstanding, one for each
eviction buffer entry, with IDs 0 and 1. A response with ``RRESP`` or
``BRESP`` other than OKAY (0) is an error.

``m_axi_bready`` and ``m_axi_rready`` are high from the fourth rising edge
of ``clk`` after the release of ``rst_n`` until the next core reset.

2.4 APB
-------

The APB slave follows AMBA APB with ``apb_pready`` and ``apb_pslverr``, on
``pclk``. Addresses are byte addresses, and every register is 32 bits at a
4-byte aligned address. ``apb_pready`` rises once the access has completed in
the register file on ``clk``, which takes a few cycles of each clock.

=================  =====  =====  ========================================
Port               Dir    Width  Description
=================  =====  =====  ========================================
``apb_psel``       in     1      select
``apb_penable``    in     1      access phase
``apb_pwrite``     in     1      1 for a write
``apb_paddr``      in     12     byte address
``apb_pwdata``     in     32     write data
``apb_prdata``     out    32     read data, valid with ``apb_pready``
``apb_pready``     out    1      access complete
``apb_pslverr``    out    1      error, valid with ``apb_pready``
=================  =====  =====  ========================================

An address that is not 4-byte aligned is outside the register map. An
access to an address not in the register map completes with
``apb_pslverr`` set. Reads of it return 0 and writes change nothing.

2.5 Clocks, resets and test
---------------------------

=====================  =====  =====  ====================================
Port                   Dir    Width  Description
=====================  =====  =====  ====================================
``clk``                in     1      core clock, 1.0 GHz (1.000 ns) in
                                     release 1.3, 850 MHz (1.176 ns)
                                     before
``rst_n``              in     1      core reset, active low, asynchronous
``pclk``               in     1      APB clock, 100 MHz or below,
                                     asynchronous
``presetn``            in     1      APB reset, active low, asynchronous
``test_mode``          in     1      test mode; 0 in function
``scan_en``            in     1      scan shift enable
``scan_in``            in     12     scan chain inputs
``scan_out``           out    12     scan chain outputs
``test_bist_start``    in     1      starts BIST of every group, rising edge
``test_bist_done``     out    1      every started group has finished
``test_bist_fail``     out    1      some macro failed
=====================  =====  =====  ====================================

``test_bist_start`` is synchronized to ``clk``. A rising edge starts BIST on
all four groups, exactly as a write of ``0xF`` to ``BIST_CTRL``.

3 Data words
============

3.1 Descriptor
--------------

The descriptor holds the fields below. Sequence numbers and offsets are in
bytes of the TCP stream. The fields from bit 80 to bit 159 depend on the
``TAGGED`` flag, as in the DDP header.

============  =========================  ===================================
Bits          Field                      Description
============  =========================  ===================================
23:0          ``CONN_ID``                connection ID
55:24         ``SEQ``                    TCP sequence number of the first
                                         payload byte
71:56         ``LEN``                    payload length in bytes, 1 or more
72            ``TAGGED``                 1 for a tagged DDP segment
73            ``FPDU_START``             an FPDU starts in this segment
74            ``LAST``                   the DDP last flag
79:75         reserved                   0
111:80        ``STAG``                   tagged: STag, index in 31:8, key
                                         in 7:0
159:112       ``TO``                     tagged: tagged offset
111:80        ``MSN``                    untagged: message sequence number
143:112       ``MO``                     untagged: message offset
159:144       ``QN``                     untagged: queue number
175:160       ``ULPDU_LEN``              ULPDU length of the FPDU that starts
                                         in this segment
191:176       ``FPDU_OFFSET``            offset of that FPDU's MPA header
                                         from ``SEQ``
============  =========================  ===================================

``ULPDU_LEN`` and ``FPDU_OFFSET`` are read only when ``FPDU_START`` is 1.

3.2 Result
----------

=========  =====================  ==========================================
Bits       Field                  Description
=========  =====================  ==========================================
23:0       ``CONN_ID``            connection ID of the descriptor
27:24      ``STATUS``             section 4.4
28         ``TAGGED``             the descriptor's ``TAGGED``
29         ``FPDU_START``         the descriptor's ``FPDU_START``
30         ``LAST``               the descriptor's ``LAST``
31         reserved               0
95:32      ``TARGET``             tagged: STag base plus ``TO`` (bits 47:0,
                                  63:48 zero); untagged: ``QN`` in 63:48,
                                  ``MSN`` in 47:16, ``MO`` bits 15:0 in
                                  15:0
111:96     ``MARKER_OFFSET``      offset of the first MPA marker from
                                  ``SEQ``, or ``0xFFFF`` when the segment
                                  holds none
119:112    ``MARKER_COUNT``       number of marker positions in the segment
151:120    ``NEXT_FPDU``          TCP sequence number of the next FPDU start
183:152    ``MSN``                untagged: the descriptor's ``MSN``;
                                  tagged: the context's expected MSN
215:184    ``SEQ``                the descriptor's ``SEQ``
231:216    ``LEN``                the descriptor's ``LEN``
255:232    reserved               0
=========  =====================  ==========================================

``TARGET``, ``MARKER_OFFSET``, ``MARKER_COUNT``, ``NEXT_FPDU`` and ``MSN``
are valid only with ``STATUS`` 0, and are 0 otherwise.

3.3 Context entry
-----------------

A context entry is two 57-bit words, stored in memory as one 128-bit beat.
Bits 63:57 and 127:121 of the beat are written as 0 and ignored on a read.

==========  =====================  =========================================
Beat bits   Field                  Description
==========  =====================  =========================================
31:0        ``FPDU_PTR``           TCP sequence number of the next FPDU
                                   start
40:32       ``MARKER_PHASE``       TCP sequence number, modulo 512, of every
                                   marker position
41          ``MARKERS_EN``         MPA markers are in use
42          ``CRC_EN``             MPA CRC is in use
56:43       ``SEG_COUNT``          segments placed, modulo 2^14
95:64       ``EXP_MSN``            next expected untagged MSN
111:96      ``PD``                 protection domain
119:112     ``QUEUE_STATE``        opaque to the block, kept as read
120         ``ACTIVE``             the connection is offloaded
==========  =====================  =========================================

3.4 STag entry
--------------

==========  =====================  =========================================
Beat bits   Field                  Description
==========  =====================  =========================================
47:0        ``BASE``               base address of the region
95:64       ``LENGTH``             length of the region in bytes
103:96      ``KEY``                STag key
119:104     ``PD``                 protection domain
120         ``WRITE_EN``           remote write is allowed
==========  =====================  =========================================

Bits 63:48 and 127:121 are ignored. An entry with ``LENGTH`` 0 is an
invalid STag.

4 Operation
===========

4.1 Segment processing
----------------------

For each descriptor, the block obtains the context of ``CONN_ID`` (from the
cache, or by a fill on a miss) and, when ``TAGGED`` is 1, the STag entry of
``STAG[31:8]``. It then computes the result and the updated context as
below, with all sums taken modulo 2^32 unless stated.

Markers, with ``p = MARKER_PHASE`` and ``s = SEQ``:

* ``d = (p - s) mod 512``.
* If ``MARKERS_EN`` is 1 and ``d < LEN``: ``MARKER_OFFSET = d`` and
  ``MARKER_COUNT = 1 + ((LEN - 1 - d) >> 9)``, saturated at 255.
* Otherwise ``MARKER_OFFSET = 0xFFFF`` and ``MARKER_COUNT = 0``.

Next FPDU start. The framing is that of the *Marker PDU Aligned Framing for
TCP Specification* (RFC 5044). An FPDU holds the 2-octet length field, the
ULPDU, 0 to 3 octets of pad and the 4-octet CRC field, which is sent whether
``CRC_EN`` is 1 or not. With ``MARKERS_EN`` 1, a 4-octet marker stands at
every sequence number equal to ``p`` modulo 512, and the octets of the FPDU
are laid around the markers. A marker at the sequence number after the
FPDU's last octet belongs to that FPDU and comes before the next MPA header,
while a marker at ``f`` itself is not counted.

* If ``FPDU_START`` is 1: ``f = SEQ + FPDU_OFFSET``,
  ``b = ((ULPDU_LEN + 2 + 3) & ~3) + 4``,
  ``m = MARKERS_EN ? (((f - p) mod 512) + b - 4) / 508 : 0``, with the
  quotient rounded down, and ``NEXT_FPDU = f + b + 4 * m``.
* Otherwise ``NEXT_FPDU = FPDU_PTR`` of the context.

For example, with ``p`` 0x040, ``f`` 0x00001EA4 and ``ULPDU_LEN`` 914,
``b`` is 920 and markers stand at ``f + 412`` and ``f + 924``, so ``m`` is 2
and ``NEXT_FPDU`` is 0x00002244.

Context update, written back for a segment with ``STATUS`` 0:

* ``FPDU_PTR = NEXT_FPDU``.
* ``SEG_COUNT = SEG_COUNT + 1``.
* Untagged with ``LAST`` 1: ``EXP_MSN = MSN + 1``.
* Every other field is kept.

A segment whose ``STATUS`` is not 0 leaves the context unchanged.

4.2 STag checks
---------------

For a tagged segment, with the STag entry ``E`` and context ``C``, the
checks below are made in this order, and the first that fails gives the
status.

1. ``E.LENGTH`` is 0: status 2 (invalid STag).
2. ``E.KEY`` differs from ``STAG[7:0]``: status 3 (key).
3. ``E.PD`` differs from ``C.PD``: status 4 (protection domain).
4. ``E.WRITE_EN`` is 0: status 5 (access).
5. ``TO + LEN``, computed on 49 bits, is 2^48 or more: status 7 (tagged
   offset wrap).
6. ``TO + LEN > E.LENGTH``, computed on 49 bits: status 6 (bounds).

When all pass, ``TARGET = E.BASE + TO`` modulo 2^48.

An uncorrectable error in the context, its tag or the STag entry (status 8,
section 4.5) comes ahead of every check. Check 5 is new in release 1.1.
Release 1.0 makes checks 1 to 4 and 6 only, and returns status 6 for a
segment that fails check 5. Because ``E.LENGTH`` is below 2^32, such a
segment fails check 6 too, so check 5 only divides the former status 6 in
two.

4.3 Ordering and concurrency
----------------------------

The outcome, or the freedom of order, wherever requests meet on one address
or resource, is given below.

* Segments of one connection are applied to its context in acceptance
  order, each exactly once, and their results leave in that order. This
  holds across context misses, STag misses, fills, evictions and ECC
  replays. A segment whose connection has an earlier segment waiting for a
  fill, of its context or of its STag, waits behind it.
* Segments of different connections in one set are independent. Their
  results may leave in any order.
* Two segments that need one missing STag cause one AXI read and one
  installed copy.
* A one-connection flush (``FLUSH_CONN``) is ordered with that connection's
  segments: it applies after every segment accepted before the write that
  started it, and before every segment accepted after the write completes.
  It writes the context back when dirty and invalidates the line.
  ``STATUS.FLUSH_BUSY`` reads 1 until the context is in memory. That is when
  the flush's write back has received its B response, or, when an eviction
  had already taken the context out of the cache, when the write of that
  eviction has received its B response. The flush ends within the bound
  of *Samaipata-CCC specification*, section 6.5.
* A whole-cache flush (``CTRL.FLUSH_ALL``) stops admission, drains the
  in-flight table, writes back every dirty line, invalidates both caches and
  waits for the last B response. ``STATUS.FLUSH_BUSY`` reads 1 until then.
* An STag invalidation (``INVAL_STAG``) removes the cached copy. A fill of
  that STag outstanding at the invalidation installs nothing, and its
  segment fetches the entry again. ``STATUS.INVAL_BUSY`` reads 1 until every
  result that used the old entry has been taken from the result port.
  Results taken before ``INVAL_BUSY`` reads 0 may use the old entry or the
  new one, and later results use the new one.
* A write of ``WAY_DISABLE`` first runs a whole-cache flush, then takes
  effect. A disabled way is never looked up, filled or chosen as a victim.
* A BIST start first stops admission, drains the table and runs a
  whole-cache flush. March C- then runs on the started groups, and the
  initialization walk invalidates both caches before admission resumes.
* ``STATUS.FLUSH_BUSY`` reads 1 from a write of ``WAY_DISABLE`` or
  ``BIST_CTRL`` until the last B response of the flush that it runs, also
  while that flush waits behind a running BIST or another flush.
* A ``FLUSH_ALL``, ``WAY_DISABLE`` or BIST start written while a
  whole-cache flush still drains is served by that flush. One written
  after its set walk has begun runs another flush after it.
* A fill whose read response is an error installs nothing. The segments
  that allocated or joined the fill return status 9, and segments of the
  connection waiting in the table behind them fetch again.
* A context read never overtakes the write back of the same context whose B
  response has not arrived.

4.4 Status codes
----------------

=====  =========================================================
Code   Meaning
=====  =========================================================
0      placed
2      invalid STag (``LENGTH`` 0)
3      STag key mismatch
4      protection domain mismatch
5      access not allowed
6      out of bounds
7      tagged offset wrap, from release 1.1 (6 in release 1.0)
8      uncorrectable ECC error in the context, its tag or the STag
9      AXI read error on a fill of the context or the STag
10     context lost after an uncorrectable tag error (section 4.5)
=====  =========================================================

Codes 1 and 11 to 15 are not used.

Up to release 1.4 no register counts or records results by status.
``ECC_CORR``, ``ECC_UNCORR``, ``ECC_LOG`` and ``AXI_ERR`` hold memory and
AXI errors only. From release 1.5, ``REJECT_COUNT`` and ``REJECT_LOG``
count and log the results with status 2 to 7 (section 5.1). Statuses 8 to
10 are counted by the memory and AXI error registers and not there.

4.5 ECC
-------

Every macro word is protected by SEC-DED: a 32-bit tag word holds 26 data
bits and 6 check bits, a 64-bit data word 57 data bits and 7 check bits.
Single errors are corrected and counted in ``ECC_CORR``. Double errors are
detected and counted in ``ECC_UNCORR``, logged in ``ECC_LOG`` and set
``STATUS.ECC_STICKY``. Each code word is counted on its own, so a read that
finds an error in both words of a data way counts two.

A tag word with a single error is corrected and rewritten, and the operation
that found it is replayed once. When one lookup finds a single error in the
context tag word and another in the STag tag word, both are corrected and
rewritten before that replay. A tag word that is uncorrectable, or still
in error after its own rewrite, is written invalid, and the segment returns
status 8 and leaves the context unchanged. A word still in error after the
rewrite counts once in ``ECC_CORR`` and once in ``ECC_UNCORR``. When its
corrected word is valid and dirty, the context is first written back to
memory at the address of the corrected tag, and the next segment of that
connection fetches it, after the write's B response, and is placed
normally. A tag word with a double error may have hidden a dirty context.
When one is invalidated, ``STATUS.CTX_LOST`` is set, and from then on every
context miss returns status 10 without a fill, until software clears
``STATUS.CTX_LOST``.

A context data word with an uncorrectable error returns status 8 for its
segment and for every later segment of the connection that takes that
context by the bypass, and the context is never written back. An evicted
word with an uncorrectable error is written to memory as read, and logged.

Error injection (``ECC_INJECT``) flips one or two chosen bits of the next
write into a chosen macro group, so that the next read of that word sees a
single or a double error. A write of the word before that read removes the
flip. The write-back of the segment that replays after a context fill is
such a write when the segment is placed. A bit number counts across the code
words that
one write stores in a way. In the data groups, bits 0 to 63 lie in the
first word (TCP/MPA word, or STag word A) and bits 64 to 127 in the second
(DDP word, or STag word B). In the tag groups, bits 0 to 31 lie in the tag
word and higher numbers flip nothing. Section 7.3 maps the bit numbers onto
the macros of each level.

5 Registers
===========

The register file is on ``clk``. Reserved bits read 0. ``W1C`` bits clear
when 1 is written. ``W1S`` bits start a command when 1 is written and read
1 while it runs.

===========  ==================  ===========================================
Offset       Name                Description
===========  ==================  ===========================================
``0x000``    ``CTRL``            control
``0x004``    ``STATUS``          status
``0x008``    ``CTX_BASE_LO``     context base address, bits 31:4
``0x00C``    ``CTX_BASE_HI``     context base address, bits 39:32
``0x010``    ``STAG_BASE_LO``    STag table base address, bits 31:4
``0x014``    ``STAG_BASE_HI``    STag table base address, bits 39:32
``0x018``    ``FLUSH_CONN``      one-connection flush
``0x01C``    ``INVAL_STAG``      STag invalidation
``0x020``    ``WAY_DISABLE``     way disable
``0x024``    ``ECC_CORR``        corrected error count
``0x028``    ``ECC_UNCORR``      uncorrectable error count
``0x02C``    ``ECC_LOG``         last uncorrectable error
``0x030``    ``ECC_INJECT``      error injection
``0x034``    ``AXI_ERR``         AXI error count
``0x038``    ``REJECT_COUNT``    rejected results, from release 1.5
``0x03C``    ``REJECT_LOG``      last rejected result, from release 1.5
``0x040``    ``BIST_CTRL``       BIST start
``0x044``    ``BIST_STATUS``     BIST done and busy per group
``0x048``    ``BIST_FAIL``       BIST fail per macro
===========  ==================  ===========================================

The fields are listed below.

==============  =======  ======  =====  ========================================
Register        Bits     Access  Reset  Description
==============  =======  ======  =====  ========================================
CTRL            0        RW      0      ``ENABLE``: admission of
                                        descriptors. Flushes, invalidations,
                                        ``WAY_DISABLE`` and BIST run
                                        whatever its value.
CTRL            1        W1S     0      ``FLUSH_ALL``: whole-cache flush
STATUS          0        RO      0      ``READY``: initialization walk done and
                                        no whole-cache flush or BIST running
STATUS          1        RO      0      ``FLUSH_BUSY``
STATUS          2        RO      0      ``INVAL_BUSY``
STATUS          3        RO      0      ``BIST_BUSY``
STATUS          4        W1C     0      ``ECC_STICKY``: an uncorrectable error
STATUS          5        W1C     0      ``CTX_LOST``: a context tag word
                                        with a double error was invalidated
STATUS          6        W1C     0      ``AXI_ERR_STICKY``: a read or a
                                        write error response
CTX_BASE_LO     31:4     RW      0      base address bits 31:4
CTX_BASE_HI     7:0      RW      0      base address bits 39:32
STAG_BASE_LO    31:4     RW      0      base address bits 31:4
STAG_BASE_HI    7:0      RW      0      base address bits 39:32
FLUSH_CONN      23:0     WO      .      connection ID to flush; the write
                                        starts the flush. A read returns 0.
INVAL_STAG      23:0     WO      .      STag index to invalidate; the write
                                        starts the invalidation. A read
                                        returns 0.
WAY_DISABLE     3:0      RW      0      context ways disabled
WAY_DISABLE     5:4      RW      0      STag ways disabled. A read returns
                                        the value written, also while its
                                        flush runs.
ECC_CORR        15:0     RO      0      corrected errors, saturating; a write
                                        clears it
ECC_UNCORR      15:0     RO      0      uncorrectable errors, saturating; a
                                        write clears it
ECC_LOG         7:0      RO      0      set
ECC_LOG         9:8      RO      0      way
ECC_LOG         11:10    RO      0      macro group: 0 context tag, 1 context
                                        data, 2 STag tag, 3 STag data
ECC_LOG         12       RO      0      found on an eviction
ECC_INJECT      6:0      RW      0      first bit to flip
ECC_INJECT      14:8     RW      0      second bit to flip
ECC_INJECT      15       RW      0      flip the second bit too
ECC_INJECT      17:16    RW      0      macro group, as in ``ECC_LOG``
ECC_INJECT      31       RW      0      armed; clears after the next write
                                        into that group
AXI_ERR         15:0     RO      0      read error responses, saturating; a
                                        write clears it
AXI_ERR         31:16    RO      0      write error responses, saturating; a
                                        write clears it
REJECT_COUNT    15:0     RW      0      results with status 2 to 7,
                                        saturating; a write subtracts the
                                        written value (section 5.1)
REJECT_LOG      23:0     RW      0      ``CONN_ID`` of the last such result
REJECT_LOG      27:24    RW      0      its ``STATUS``
REJECT_LOG      31       RW      0      ``VALID``: a result has been logged;
                                        a write whose data equal the whole
                                        register clears it (section 5.1)
BIST_CTRL       3:0      W1S     0      start BIST of groups 0 to 3
BIST_STATUS     3:0      RO      0      done per group, cleared at its start
BIST_STATUS     7:4      RO      0      busy per group
BIST_FAIL       17:0     RO      0      fail per macro, cleared at its
                                        group's start
==============  =======  ======  =====  ========================================

The BIST groups and macro numbers are as follows.

=====  ===========================  =========================================
Group  Macros                       Macro numbers in ``BIST_FAIL``
=====  ===========================  =========================================
0      context tags, ways 0 to 3    0 to 3, by way
1      context data, ways 0 and 1   4 to 7: way 0 TCP/MPA, way 0 DDP, way 1
                                    TCP/MPA, way 1 DDP
2      context data, ways 2 and 3   8 to 11, in the same order
3      STag tags and data           12, 13: tag ways 0 and 1; 14 to 17: way 0
                                    word A, way 0 word B, way 1 word A, way
                                    1 word B
=====  ===========================  =========================================

In ``ccc_m14`` bits 5, 7, 9 and 11 read 0 (section 7.2).

``test_bist_done`` is high when every group that was last started is done,
and ``test_bist_fail`` is the OR of ``BIST_FAIL``. A core reset clears
both pins with ``BIST_STATUS`` and ``BIST_FAIL``. Every group finishes
within 40,000 cycles of ``clk`` from its start, the flush ahead of it
included when the AXI slave answers within 20 cycles.

5.1 Rejected results
--------------------

From release 1.5 the register file counts and logs the results that an
STag check rejected, so that the driver sees protection faults without
tracing the result port. A result is rejected when its ``STATUS`` is 2 to
7 (invalid STag, key, protection domain, access, bounds, tagged offset
wrap). Statuses 8, 9 and 10 are memory and AXI errors, which ``ECC_*`` and
``AXI_ERR`` already count, and they change neither register. Neither does
status 0.

A result counts when it is taken at the result port, on a ``clk`` edge
with ``res_valid`` and ``res_ready`` both high, and it counts exactly
once however long it waited at the port. A result taken on edge n is in
both registers from edge n + 1. On that edge ``REJECT_COUNT`` rises by 1,
and ``REJECT_LOG`` takes the result's ``CONN_ID`` and ``STATUS`` with
``VALID`` set. The count saturates at ``0xFFFF`` and then holds until a
write or a core reset. The log always holds the last rejection, so a burst
of rejections leaves the last one taken.

The driver reads a register and writes back the value that it read. A
write to ``REJECT_COUNT`` subtracts bits 15:0 of its data from the count,
and a count that would fall below 0 becomes 0. A write to ``REJECT_LOG``
clears the whole register when its 32 data bits equal the register's
value, reserved bits 30:28 as 0, and is otherwise ignored. The count
therefore keeps every rejection taken between the read and the
write-back. The log keeps such a rejection unless its ``CONN_ID`` and
``STATUS`` equal those of the rejection read, which the write then
clears. Rejections taken while the count holds ``0xFFFF`` are not
counted, so writing back a saturated count leaves 0, or 1 when a
rejection reaches the register on the write's own edge.

A write and a rejection can reach a register on the same ``clk`` edge.
``REJECT_COUNT`` then becomes the count less the written value, floored at
0, plus 1. ``REJECT_LOG`` takes the new rejection, whatever the written
data. The edge of a write is that on which the register file applies the
APB access, some cycles after the APB transfer starts (section 2.4), so
software sees both outcomes as a rejection taken during its write.

A core reset (``rst_n``) clears both registers, with every rejection
taken before it, a take still on its way to the registers included. An APB
read in the
first cycle after the reset ends returns 0 from both. A reset of the APB
bridge alone (``presetn``) keeps both registers and their counting, and a
read after it returns the values held. BIST runs, their flushes, the
whole-cache flush, one-connection flushes and STag invalidations produce
no results, so they change neither register.

6 Resets
========

``rst_n`` resets the whole ``clk`` domain: the pipeline, the in-flight
table, the buffers, the register file and the AXI interface. The core
samples it on rising edges of ``clk`` through a two-flop synchronizer, so
``rst_n`` must be held low across at least three rising edges of a running
``clk``. A pulse that spans no rising edge of ``clk``, or one asserted and
released while ``clk`` is stopped, holds the seven handshake outputs low
until the second rising edge of ``clk`` after its release. It resets
nothing, and a transfer offered at a port in those cycles can be lost or
taken twice. While it is asserted, ``desc_ready``, ``res_valid``, every AXI
valid, ``m_axi_bready`` and ``m_axi_rready`` are low. They fall as soon as
``rst_n`` falls, without waiting for a clock edge, so no transfer takes
place on the edge that clears the logic behind them. An APB access during a
core reset completes with ``apb_pslverr`` set, reads 0 and writes nothing.
The context memory's AXI port must be reset with ``rst_n``, so that no
response outstanding at the reset returns after it. Dirty contexts are lost,
and software flushes the cache before a core reset. After release, the
initialization walk writes every tag word of both caches invalid with
correct check bits, which takes 256 cycles, and ``desc_ready`` stays low
until it ends. Counted from the release of ``rst_n``, ``STATUS.READY`` rises
on the 258th rising edge of ``clk``. ``desc_ready`` can rise at the earliest
on the 260th, when ``CTRL.ENABLE`` is already set.

``presetn`` resets only the APB bridge on ``pclk``. While it is asserted
the bridge ignores ``apb_psel`` and holds ``apb_pready`` low, and the core
keeps running. A register access in flight when ``presetn`` is asserted is
either completed in the register file or not started, never applied twice.

In test mode (``test_mode`` 1) every reset synchronizer is bypassed, so that
the tester controls reset directly, and the APB domain is clocked from
``clk``.

7 Memory derivative ccc_m14
===========================

7.1 Macros
----------

``ccc_m14`` is release 1.5 with the context data of each way in one
``fakeram_256x128`` in place of two ``fakeram_256x64``, 14 macros in all.
Its macros are listed below, with the instance names under
``u_mem_array``.

=============  ===================  =====  ===============================  ============================
Group          Macro                Count  Word                             Instances
=============  ===================  =====  ===============================  ============================
Context tags   ``fakeram7_256x32``  4      tag word, one macro per way      ``u_ctx_tag0`` to ``3``
Context data   ``fakeram_256x128``  4      TCP/MPA word in bits 63:0 and    ``u_ctx_data0`` to ``3``,
                                           DDP word in bits 127:64, one     by way
                                           macro per way
STag tags      ``fakeram7_256x32``  2      tag word, one macro per way      ``u_stag_tag0``, ``1``
STag data      ``fakeram_256x64``   4      word A or word B, two macros     ``u_stag_data0`` to ``3``
                                           per way
=============  ===================  =====  ===============================  ============================

Each 64-bit half of a context data macro word is its own SEC-DED code
word of 57 data bits and 7 check bits (section 4.5), so the counts of
``ECC_CORR`` and ``ECC_UNCORR`` are those of ``ccc``.

The ports, the register map and every field other than the meaning of
four ``BIST_FAIL`` bits are those of release 1.5. So are the clocks, the
resets, the port budgets, the outcomes and ordering of section 4, and the
BIST start, done and run time of section 5. The pipeline, its latency and
throughput, the in-flight table and the scan chains are unchanged too
(*Samaipata-CCC specification*, section 13.11).

7.2 BIST groups
---------------

The four groups keep their members, so ``BIST_CTRL``, ``BIST_STATUS``,
``test_bist_start`` and ``test_bist_done`` act as in section 5. Each
context data way is one macro, which reports on the bit of the way's
former TCP/MPA macro. The bits of ``BIST_FAIL`` in both organizations are
listed below.

========  =====  ================================  ================================
Bit       Group  ``ccc``, ``ccc_sq``               ``ccc_m14``
========  =====  ================================  ================================
0 to 3    0      context tags, ways 0 to 3         context tags, ways 0 to 3
4         1      context data way 0, TCP/MPA       context data way 0
5         1      context data way 0, DDP           reads 0
6         1      context data way 1, TCP/MPA       context data way 1
7         1      context data way 1, DDP           reads 0
8         2      context data way 2, TCP/MPA       context data way 2
9         2      context data way 2, DDP           reads 0
10        2      context data way 3, TCP/MPA       context data way 3
11        2      context data way 3, DDP           reads 0
12, 13    3      STag tags, ways 0 and 1           STag tags, ways 0 and 1
14 to 17  3      STag data, way 0 word A, way 0    STag data, as in ``ccc``
                 word B, way 1 word A, way 1
                 word B
========  =====  ================================  ================================

``test_bist_fail`` is the OR of ``BIST_FAIL`` as before. A fail on bit 4,
6, 8 or 10 names a whole context way, both of its words.

7.3 Error injection
-------------------

``ECC_INJECT`` keeps its fields and bit numbers (section 4.5), and a bit
number flips the macro bit below in the way that takes the write.

=====  ============  ===========  =============================  =============================
Group  Contents      Bit number   Bit flipped in ``ccc``,        Bit flipped in ``ccc_m14``
                                  ``ccc_sq``
=====  ============  ===========  =============================  =============================
0      context tags  0 to 31      bit n of the tag macro         bit n of the tag macro
1      context data  0 to 63      bit n of the TCP/MPA macro     bit n of the way's
                                                                 256x128 macro
1      context data  64 to 127    bit n - 64 of the DDP macro    bit n of the way's
                                                                 256x128 macro
2      STag tags     0 to 31      bit n of the tag macro         bit n of the tag macro
3      STag data     0 to 63      bit n of the word A macro      bit n of the word A macro
3      STag data     64 to 127    bit n - 64 of the word B       bit n - 64 of the word B
                                  macro                          macro
=====  ============  ===========  =============================  =============================

Bit numbers 0 to 63 of the context data group therefore reach the TCP/MPA
code word and 64 to 127 the DDP code word in both organizations, and
software uses the same values of ``ECC_INJECT`` on every level.
