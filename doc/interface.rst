..
   ----------------------------------------------------------------------
   interface.rst               Ports, registers and ordering rules
   ----------------------------------------------------------------------

=====================================
Grenadine LLC slice: interface
=====================================

1 Overview
==========

The slice ``llc_slice`` is one 512 KB, 16-way last-level cache slice at one
mesh stop. It runs on the mesh clock ``clk`` (1.0714 ns) and has a 32-bit
AHB-Lite configuration port on ``hclk`` (5.0 ns), which is asynchronous to
``clk``. Every request names a whole 64-byte line. This document gives what
is seen at the ports and registers of the slice and of the bank partition
``llc_bank``, fully enough to verify the design from.

A line address is the request address without its offset, ``addr[43:6]``.
The fields of a request address are given in the table below.

.. table:: Address fields

   ======== ========= ===========================================
   Field    Bits      Use
   ======== ========= ===========================================
   offset   [5:0]     ignored, requests are whole lines
   bank     [8:6]     one of eight banks
   set      [14:9]    one of 64 sets in the bank
   tag      [43:15]   29-bit tag
   ======== ========= ===========================================

2 Clocks, resets and test ports
===============================

The clock, reset and test ports of the slice are listed in the table below.
All of them are on the west edge except ``clk``, which is at the centre of the
north edge.

.. table:: Clock, reset and test ports

   ============= ===== ======= =====================================================
   Port          Dir   Width   Description
   ============= ===== ======= =====================================================
   clk           in    1       mesh clock, 933 MHz
   rst_n         in    1       mesh reset, active low, asserted asynchronously
   hclk          in    1       AHB clock, 200 MHz, asynchronous to ``clk``
   hresetn       in    1       AHB reset, active low, released synchronously to ``hclk``
   scan_en       in    1       scan shift enable
   test_mode     in    1       test mode, bypasses the reset synchronizer
   scan_in       in    8       scan chain inputs
   scan_out      out   8       scan chain outputs
   ============= ===== ======= =====================================================

In functional mode ``scan_en`` and ``test_mode`` are held low. In scan shift
mode both are high and every clock runs at 10 ns. ``rst_n`` and ``hresetn``
may be at either level while shifting, and the other inputs are ignored.
With ``test_mode`` high and ``scan_en`` low (capture), ``rst_n`` drives the
reset pipeline directly, so the release reaches the top two cycles sooner than
through the reset synchronizer.

3 Mesh channels
===============

3.1 Credit protocol
-------------------

Every mesh channel is a valid-qualified transfer of one beat, with credit flow
control. A transfer takes place in every ``clk`` cycle in which ``X_valid`` is
high. There is no ready signal. The sender may send only while it holds a
credit, and spends one credit for each transfer. The receiver returns one
credit by a one-cycle pulse on ``X_credit`` for each buffer entry that it
frees. A credit pulse and a transfer may occur in the same cycle.

The initial credits of each channel are given by the receiver as pulses, one
per cycle, after reset. The slice gives its initial credits only once reset and
array initialization have finished (section 6). Credit counts are given in the
table below.

.. table:: Channel credits

   ========= ============ ================ ====================================================
   Channel   Receiver     Initial credits  Buffer behind it
   ========= ============ ================ ====================================================
   req\_     slice        8                ingress queue
   wdat\_    slice        12               write-data buffer
   fill\_    slice        4                fill buffer
   rdat\_    mesh stop    at least 1       at least 12 for one read hit every cycle
   miss\_    mesh stop    at least 1
   wb\_      mesh stop    at least 1
   ========= ============ ================ ====================================================

The slice counts up to 31 credits on each output channel. A mesh stop must not
give more than 31. With a mesh stop that sends on a ``req_`` or ``wdat_``
credit in the cycle after its pulse, the input credits allow one write with its
data in every cycle.

A mesh stop that takes an ``rdat_`` transfer at edge ``n`` returns its credit
with a pulse launched at edge ``n`` or ``n + 1``. The slice may spend a
returned credit in the cycle after it captures the pulse, so 12 ``rdat_``
credits carry one response in every cycle. A later pulse lengthens the loop by the delay,
and the credits needed grow by the same number of cycles.

3.2 Port list
-------------

The mesh channel ports are listed in the table below, in the mesh stop's order
from west to east along the north edge.

.. table:: Mesh channel ports

   ================ ===== ======= ===========================================================
   Port             Dir   Width   Description
   ================ ===== ======= ===========================================================
   req_valid        in    1       request transfer
   req_op           in    1       0 read line, 1 write line
   req_addr         in    44      byte address, ``[5:0]`` ignored
   req_id           in    12      transaction ID, returned unchanged on ``rdat_id``; the slice
                                  places no rule on its value
   req_sig          in    11      hashed PC signature of the requesting instruction
   req_credit       out   1       credit return, ingress queue
   wdat_valid       in    1       write-data transfer
   wdat_data        in    576     line data ``[511:0]`` and SEC-DED check bits ``[575:512]``
   wdat_credit      out   1       credit return, write-data buffer
   rdat_valid       out   1       response transfer
   rdat_id          out   12      transaction ID of the request
   rdat_status      out   2       response status (section 3.4)
   rdat_data        out   512     read data, zero for a write acknowledge
   rdat_credit      in    1       credit return from the mesh stop
   miss_valid       out   1       miss transfer, a line read from memory
   miss_addr        out   38      line address
   miss_id          out   3       miss ID, returned on ``fill_id``
   miss_credit      in    1       credit return from the mesh stop
   fill_valid       in    1       fill transfer
   fill_id          in    3       miss ID of the fill
   fill_data        in    512     line data
   fill_poison      in    1       the line is uncorrectable in memory
   fill_credit      out   1       credit return, fill buffer
   wb_valid         out   1       writeback transfer
   wb_addr          out   38      line address
   wb_data          out   512     line data
   wb_poison        out   1       the line held an uncorrectable error
   wb_credit        in    1       credit return from the mesh stop
   ================ ===== ======= ===========================================================

3.3 Requests and write data
---------------------------

A read request returns the line on ``rdat_``. A write request replaces the
whole line and is acknowledged on ``rdat_``. Each write request has exactly
one ``wdat_`` transfer. Write data arrives in the order of the write requests,
in the same cycle as its request or in any later cycle. A write request is not
issued to the cache before its data has arrived. Write data may not arrive
ahead of its request.

Check bits on ``wdat_data`` are stored as given. Word ``k`` (``k`` = 0 to 7)
of a line is ``data[64k+63:64k]`` and its check byte is
``wdat_data[519+8k:512+8k]``. The code is defined in section 3.6. A write with
wrong check bits is stored as it is and is reported when the line is read.

Responses on ``rdat_`` may leave in any order across transaction IDs. Requests
to one line are answered in the order in which they were accepted, and a read returns the data of the last write to that line accepted
before it.

3.4 Response status
-------------------

The values of ``rdat_status`` are listed in the table below.

.. table:: Response status codes

   ======= ============= ==================================================================
   Value   Name          Meaning
   ======= ============= ==================================================================
   0       OKAY          read data, no error
   1       CORRECTED     read data, one or more words had a single-bit error, corrected
   2       UNCORRECTED   read data, a word was uncorrectable or the line is poisoned
   3       WRITE_ACK     the write is complete, ``rdat_data`` is zero
   ======= ============= ==================================================================

A line with both a corrected and an uncorrectable word is returned with status
UNCORRECTED. A line that holds an uncorrectable word leaves on ``wb_`` with
``wb_poison`` high. On ``rdat_`` and on ``wb_``, such a line carries its
single-bit errors corrected and its uncorrectable words as stored.

3.5 Misses, fills and writebacks
--------------------------------

A read that misses sends one ``miss_`` transfer with a miss ID from 0 to 7.
The mesh stop answers it with exactly one ``fill_`` transfer with the same ID.
A miss ID is not reused before its fill has been received. A missed write
needs no fill, because it replaces the whole line.

A dirty line that is replaced leaves on ``wb_``. Memory must serve every
``miss_`` transfer after every earlier ``wb_`` transfer to the same line, so
that a refetch never returns data older than its writeback. The slice sends a
``miss_`` transfer for a line only after the ``wb_`` transfer of that line has
left.

A fill with ``fill_poison`` high is stored with check bits that decode as
uncorrectable, and its read returns status UNCORRECTED. A later eviction of
that line, if it was written since, carries the written data.

3.6 SEC-DED code
----------------

Each 64-bit word has eight check bits ``c[7:0]`` of an extended Hamming code.
Codeword positions 1 to 71 hold ``c[0]`` to ``c[6]`` at positions 1, 2, 4, 8,
16, 32 and 64, and the data bits ``d[0]`` to ``d[63]`` at the remaining
positions in increasing order (``d[0]`` at 3, ``d[1]`` at 5, ``d[2]`` at 6,
and so on). Check bit ``c[i]`` (``i`` = 0 to 6) is the XOR of the data bits
whose position has bit ``i`` set. ``c[7]`` is the XOR of all 64 data bits and
of ``c[0]`` to ``c[6]``.

On a read, the syndrome ``s`` is the XOR of the stored and recomputed
``c[6:0]``, and ``p`` is the XOR of all 72 stored bits. The outcome is given in
the table below.

.. table:: Decode outcome

   ============= ====== ==================================================
   s             p      Outcome
   ============= ====== ==================================================
   0             0      no error
   0 to 71       1      single error at position ``s`` (``c[7]`` when s is 0), corrected
   72 to 127     1      three or more errors, uncorrectable
   not 0         0      double error, uncorrectable
   ============= ====== ==================================================

A poisoned fill is stored with check bits ``encode(d) ^ 8'h03``, which gives
``s`` = 3 and ``p`` = 0 in every word.

4 AHB-Lite configuration port
=============================

4.1 Ports
---------

The AHB-Lite slave ports are listed in the table below. Transfers are 32-bit
words. ``HSIZE``, ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not connected,
so a narrower access acts on the whole word.

.. table:: AHB-Lite ports

   ================ ===== ======= ======================================================
   Port             Dir   Width   Description
   ================ ===== ======= ======================================================
   ahb_hsel         in    1       slave select
   ahb_haddr        in    8       byte address within the register window
   ahb_htrans       in    2       transfer type, NONSEQ and SEQ start a transfer
   ahb_hwrite       in    1       write
   ahb_hwdata       in    32      write data, in the data phase
   ahb_hready       in    1       the previous transfer on the bus has finished
   ahb_hreadyout    out   1       this slave's transfer has finished
   ahb_hresp        out   1       0 OKAY, 1 ERROR
   ahb_hrdata       out   32      read data
   ================ ===== ======= ======================================================

Every transfer finishes without wait states, except an ERROR response, which
takes the usual two cycles. A transfer with ``ahb_haddr[1:0]`` not zero, or to
an address that no register uses, gets an ERROR response. A transfer that gets
an ERROR response has no effect (an unaligned write to SCRATCH, for example).

4.2 Registers
-------------

The registers are listed in the table below. Counters saturate at their
largest value. Fields in the ``clk`` domain are read through ``hclk`` shadow
copies, so an AHB read never waits on the mesh clock. A change in ``clk`` is
returned by every read whose data phase ends 16 ``hclk`` cycles or more after
it, unless a reset comes between (section 6).

.. table:: Register map

   ======== ============ ====== ======== ================================================================
   Offset   Name         Access Domain   Fields
   ======== ============ ====== ======== ================================================================
   0x00     STATUS       RO     both     [0] MESH_RESET: the mesh domain is in reset or initializing
   0x04     CE_COUNT     RO     clk      [31:0] lines read from the arrays with a corrected error
   0x08     UE_COUNT     RO     clk      [31:0] uncorrectable lines read, poisoned fills, tag parity errors
   0x0C     ERR_LOG      RO     clk      [31] valid, [30] uncorrectable, [29] tag parity,
                                         [12:10] bank, [9:4] set, [3:0] way (0 for tag parity),
                                         of the last error
   0x10     ERR_CLEAR    WO     clk      write 1 to [0]: clear CE_COUNT, UE_COUNT and ERR_LOG
   0x14     SCRATCH      RW     hclk     [31:0] read and written by software, no function
   ======== ============ ====== ======== ================================================================

A line with both a corrected and an uncorrectable word counts in CE_COUNT and
in UE_COUNT and is logged as uncorrectable. A tag parity error is logged with
[29] set and [30] clear. A tag parity error is counted for
every lookup that meets it, so a lookup answered pending (or missed without a
miss ID, section 5.5) and then replayed counts it twice.

A write of 1 to ERR_CLEAR takes effect within 12 ``hclk`` cycles after its data
phase and clears what was counted until then. While MESH_RESET is 1, a write
to ERR_CLEAR gets an ERROR response. Other accesses complete normally. Every
register reads zero in bits that hold no field, and ERR_CLEAR reads zero. A
write to a read-only register completes with OKAY and has no effect.

5 Bank partition
================

5.1 Pipeline
------------

The top issues at most one pass per cycle to one bank. Every bank pipeline has
the same fixed length, so the banks' responses never collide. The hit latency
counts ``clk`` edges from the edge that samples a request at ``req_`` to the
edge that launches its response on ``rdat_``. Its stages are given in the
table below. The uncontended hit latency is 10 cycles for every bank.

.. table:: Pipeline edges

   ====== ====================================================================== =======
   Edge   Register                                                               Level
   ====== ====================================================================== =======
   0      request input register                                                 top
   1      ingress queue entry and hazard result                                  top
   2      issue register                                                         top
   3      bank pass input register                                               bank
   4      tag, way state and predictor macros capture their address              bank
   5      hit, victim and way state update, write data input register            bank
   6      data and check macros capture address and write data                   bank
   7      line and check bits after the way-group mux                            bank
   8      corrected line, bank response register                                 bank
   9      return register after the read-return mux                              top
   10     ``rdat_`` and ``wb_`` output registers                                 top
   ====== ====================================================================== =======

5.2 Passes
----------

A pass is one of four kinds. The kinds are listed in the table below.

.. table:: Pass kinds

   ===== ========= ====================================================================
   Code  Kind      Does
   ===== ========= ====================================================================
   0     LOOKUP    demand read or write: hit, miss with a reserved victim, or pending
   1     EVICT     reads the reserved victim way and returns its line
   2     FILL      writes a filled line, its tag and way state
   3     INSTALL   writes a missed full-line write, its tag and way state
   ===== ========= ====================================================================

FILL and INSTALL read the tag word at edge 4 and write it back at edge 5 with
their own way's tag replaced, because the tag macro has no write mask. The top
therefore issues no pass to the same bank in the cycle after a FILL or INSTALL.

5.3 Bank ports
--------------

The ports of ``llc_bank`` are listed in the table below. ``rst_n`` and
``scan_en`` are used directly. Every other input is captured in a register of
the bank, and every output comes from a register.

.. table:: Bank ports

   ==================== ===== ====== ========================================================================
   Port                 Dir   Width  Description
   ==================== ===== ====== ========================================================================
   clk                  in    1      mesh clock
   rst_n                in    1      synchronous reset, active low, from the top's reset pipeline
   scan_en              in    1      scan shift enable
   scan_in              in    8      scan chain inputs
   scan_out             out   8      scan chain outputs
   init_done            out   1      arrays initialized, low from the first edge at which ``rst_n`` is low
   pass_valid           in    1      a pass for this bank, captured at edge 3
   pass_kind            in    2      pass kind (section 5.2)
   pass_write           in    1      LOOKUP: the request is a write
   pass_set             in    6      set index
   pass_tag             in    29     tag of the request or of the filled or installed line, unused by EVICT
   pass_way             in    4      EVICT, FILL, INSTALL: the reserved way
   pass_sig             in    11     PC signature of the request or of the miss
   pass_allocate        in    1      LOOKUP: a miss may reserve a way
   wr_data              in    576    line data and check bits, captured at edge 5 (two cycles after the pass)
   rsp_valid            out   1      the response of a pass, one for every pass, at edge 8
   rsp_hit              out   1      LOOKUP: the line hit
   rsp_pending          out   1      LOOKUP: the line is pending, no way of the set can be reserved, or a miss without ``pass_allocate``
   rsp_way              out   4      LOOKUP: hit way, or reserved victim way on a miss
   rsp_victim_dirty     out   1      LOOKUP miss: the reserved way holds a dirty line to evict
   rsp_victim_tag       out   29     LOOKUP miss: tag of that dirty line
   rsp_corrected        out   1      data carried a corrected single-bit error
   rsp_uncorrected      out   1      data holds an uncorrectable word
   rsp_tag_error        out   1      LOOKUP, pending included: a valid way of the set failed its tag parity
   rsp_data             out   512    LOOKUP read hit and EVICT: the corrected line
   ==================== ===== ====== ========================================================================

Every ``rsp_`` output is zero in a cycle in which ``rsp_valid`` is low, and
a field that does not apply to the pass is zero, so the top can merge the
eight banks' responses with an OR tree. ``rsp_corrected`` and
``rsp_uncorrected`` can both be set for one line. A response belongs to the
pass issued to that bank six cycles earlier, at the top's issue edge.
``rsp_valid`` and ``init_done`` are low from the second ``clk`` edge at which
``rst_n`` is sampled low, so the top sees no stale response after a reset.
``wr_data`` carries the data of a LOOKUP write, FILL or INSTALL two cycles
after its pass is presented on ``pass_*``.

5.4 Memories and way state
--------------------------

Each bank holds 64 sets of 16 ways in the macros listed in the table below.

.. table:: Bank macros

   ===================== ===== ==================================================================
   Macro                 Count Contents
   ===================== ===== ==================================================================
   fakeram_256x128       16    line data, word ``{set, way[1:0]}`` of the four macros of group ``way[3:2]``
   fakeram_256x64        4     check bits, one macro per way group, same word
   fakeram7_64x256       2     tags of ways 0 to 7 and 8 to 15, 32 bits a way
   fakeregfile_64x64     2     way state word of a set, bits [63:0] and [127:64]
   fakeregfile_64x64     1     reuse-distance predictor, 512 entries of 8 bits
   ===================== ===== ==================================================================

A tag slot holds ``{2'b00, parity, tag[28:0]}``, where the parity is the XOR
of the 29 tag bits. The check covers all 32 bits of the slot, so a slot whose
XOR is 1 fails its parity. The way state word is laid out as in the table
below.

.. table:: Way state word

   ========== ============================================================
   Bits       Field
   ========== ============================================================
   [79:0]     estimate of way ``w`` at ``[5w+4:5w]``, signed, -16 to +15
   [95:80]    valid, one bit a way
   [111:96]   dirty, one bit a way
   [115:112]  set aging counter
   [127:116]  zero
   ========== ============================================================

A way is invalid when valid and dirty are both 0, holds a line when valid is
1, and is reserved for a pending fill or install when valid is 0 and dirty is
1. A reserved way is never chosen as a victim and never hits. A valid way
whose tag fails its parity never hits either, and its line is counted as
uncorrectable.

5.5 Replacement
---------------

A LOOKUP with ``pass_allocate`` low that misses changes nothing in the bank
and answers ``rsp_pending``. It is not a demand access, so it neither ages the
set nor reaches the sampler, and the top replays it later with
``pass_allocate`` high. A hit is served whatever the flag.

A LOOKUP that is not pending is a demand access. It increments the set's aging
counter. When the counter wraps from 15 to 0, the estimate of every way that is
valid in the word as read decrements by one, saturating at -16. The way that a
miss reserves in the same access is therefore aged too, which is not
observable, because its FILL or INSTALL writes a new estimate. A hit way's
estimate is then replaced by the predicted estimate, and a write hit sets the
way dirty.

On a miss the victim is chosen from the estimates as they stand before the
access, in this order: an invalid way or a valid way whose tag fails its
parity, the lowest such way first; otherwise the valid way whose estimate has
the largest magnitude (``est`` for ``est`` at least 0, ``-est`` below 0), the
lowest way on a tie. The victim way is reserved at once. If it held a valid,
dirty line with good tag parity, the response reports that line for eviction.
If no way can be reserved, the LOOKUP is pending. The slice reserves at most
eight ways of a set, one for each miss ID, so this case does not arise at its
ports.

A FILL makes its way valid and clean, and an INSTALL valid and dirty. Both
write the predicted estimate for the signature of the miss. Neither counts as
a demand access.

The predicted estimate is ``{1'b0, p[7:4]}``, where ``p`` is the predictor
entry at index ``sig[8:0] ^ {7'b0, sig[10:9]}``. Entry ``i`` is byte ``i[2:0]``
of word ``i[8:3]``. After reset every entry is ``8'h80``. A LOOKUP hit takes
the entry as read before its own sampler training. FILL and INSTALL read the
predictor at their own pass, so they see the training of their own lookup.

A pass sees the predictor training of every demand access issued to the bank
at least three cycles before it. A pass issued one or two cycles after a
training access may read the old entry. This changes only the quality of
replacement, so only serialized traces are compared with the reference
model.

5.6 Sampler
-----------

Sets whose index has ``set[3:0]`` equal to 0 are sampled (sets 0, 16, 32 and
48 of each bank). Each sampled set has ``SAMPLER_ENTRIES / 4`` entries and an
8-bit access counter. An entry holds a valid bit, a 12-bit partial tag
(``tag[11:0]``), an 11-bit signature, an 8-bit timestamp, its LRU position and
an aged-out bit. The LRU position is a rank in the order of last hit or
insertion, 0 for the most recent. After reset every entry is invalid and every
access counter is 0.

Each demand access to a sampled set, with counter value ``now``, does the
following:

1. Every valid entry of the set whose age ``now - ts`` (8 bits) equals 255
   becomes aged out.
2. If a valid entry matches the partial tag, the predictor entry of its stored
   signature is written with the observed distance ``now - ts``, or 255 if the
   entry was aged out. The entry then takes the new signature and timestamp
   ``now``, clears its aged-out bit and becomes most recently used.
3. Otherwise the lowest invalid entry, or else the least recently used one, is
   replaced. If the replaced entry was valid, the predictor entry of its
   signature is written with 255. The new entry takes the partial tag,
   signature and ``now``, clears its aged-out bit and becomes most recently
   used.
4. The counter increments.

Only demand accesses reach the sampler. Steps 1 and 2 look at the entries as
they stood before the access.

6 Reset and initialization
==========================

6.1 Mesh reset ``rst_n``
------------------------

``rst_n`` is shared with the mesh stop, and resets the mesh stop's side of
every channel with the slice. The mesh stop sends no transfer and no credit
while ``rst_n`` is low, and disregards what the slice drives then.
Outstanding fills are discarded by the memory path and never arrive, and a
``wb_`` transfer that the mesh stop has accepted still reaches memory. The
slice clears its output valid and credit registers within four ``clk`` cycles
of ``rst_n`` falling, and ignores every input transfer and credit pulse from
then until its release, the second rising ``clk`` edge after ``rst_n`` rises.
A ``rst_n`` pulse must be low for at least one full ``clk`` cycle. The mesh
stop disregards what the slice drives until four ``clk`` cycles after
``rst_n`` falls, even if ``rst_n`` has risen by then.

After ``rst_n`` rises, the slice releases its mesh domain through a two-flop
synchronizer, initializes the way state and predictor arrays of every bank
(64 cycles) and then gives its initial credits. The mesh stop gives its own
initial ``rdat_``, ``miss_`` and ``wb_`` credits only after it has seen the
first ``req_credit`` pulse, because the slice's credit counters are counting
by then. The first request may be sent in the cycle after the first
``req_credit`` pulse, and is served normally. Each reset gives exactly one
set of initial credits, however short the pulse. The cache is empty after a
mesh reset, and the ECC counters and log are cleared.

A mesh reset alone leaves the AHB side running. STATUS.MESH_RESET reads 1 from
within four ``hclk`` cycles after ``rst_n`` falls, and reads 0 again within
four ``hclk`` cycles after the first ``req_credit`` pulse.
While it reads 1, CE_COUNT, UE_COUNT and ERR_LOG return their last values from
before the reset, or 0 once ``hresetn`` has acted (section 6.2). They follow the cleared counters within 16 ``hclk`` cycles
of MESH_RESET returning to 0.

6.2 AHB reset ``hresetn``
-------------------------

``hresetn`` resets the AHB slave and sets SCRATCH and the shadow copies to 0.
It is used directly in the ``hclk`` domain, so a transfer in the first cycle
after its release is served. The reset is synchronous, so ``ahb_hreadyout`` is
1 and ``ahb_hresp`` is OKAY from the first ``hclk`` edge at which ``hresetn``
is low until its release. An AHB reset alone leaves the mesh side, the cache
contents and the ECC counters unchanged. The shadow copies show the counters
again within 16 ``hclk`` cycles of the release, or of STATUS.MESH_RESET
returning to 0 if that is later.

7 Ordering and collisions
=========================

The outcome of requests that meet on one address or resource is given in the
table below.

.. table:: Collisions

   ======================================== =================================================================
   Case                                     Outcome
   ======================================== =================================================================
   two requests to one line                 served in arrival order, each sees the other's effect
   request to a line with a miss pending    held in the ingress queue, or, if already issued, replayed after
                                            the fill or install, in arrival order
   request to a victim before writeback     served after the victim's ``wb_`` transfer has left
   request to a victim after writeback      a miss at once, not held for the fill or install of the line
                                            that replaced it
   two misses in one set                    each reserves its own way, fills may return in either order
   write to a clean line chosen as victim   served after the miss: misses, like any request to a line not held
   no way of a set can be reserved          answered pending and replayed, does not arise with eight miss
                                            IDs
   requests to different lines              the order of their responses is free
   ingress queue full                       no credit is returned, the mesh stop holds the request
   eight misses outstanding                 lookups still issue and hits complete, a lookup that misses is
                                            answered pending in the slice and replayed when a miss ID is
                                            free, no miss of its set that was outstanding at that answer
                                            remains, and no older request of its line waits
   requests waiting in the miss table       beside eight misses, each costs one lookup in eight cycles,
                                            so hits issue at seven in eight cycles beside one
   miss table full (sixteen entries)        lookups wait in the ingress queue, fills still complete, and
                                            eight misses with eight waiting requests fill it
   line in flight without a miss ID         a younger lookup of the line takes no miss ID, whichever queue
                                            entry it comes from, and both are answered in arrival order
   write answered pending or missing        its write-data slot, and so its ``wdat_`` credit, is held until
                                            its hit response or its install
   no ``rdat_`` credit                      no lookup, fill or install issues; evicts still issue
   no ``miss_`` credit                      misses wait in the miss table with their miss IDs, hits still
                                            complete while the table has room, as above
   no ``wb_`` credit                        evicts wait, and so do the fills and installs of their ways
   ======================================== =================================================================
