Panaro-SNI interface
====================

Panaro-SNI takes the handshake segments of new TLS flows on a 256-bit stream and returns one record for
each flow on a 64-bit stream. A record carries the flow handle, a status and the server name found in
the flow's ClientHello. Both streams run on core_clk. Configuration, counters and memory BIST are reached
through an AHB-Lite slave on hclk. The clocks core_clk, hclk and scan_clk are asynchronous to one
another.

Ports
-----

.. table:: Top-level ports of panaro_sni

   ============== ===== ============ ========== ==== =========================================================
   port           dir   width        clock      edge description
   ============== ===== ============ ========== ==== =========================================================
   core_clk       in    1                       S    core clock, 1.125 GHz
   core_rst_n     in    1            async      S    core reset, active low
   seg_valid      in    1            core_clk   S    a beat is offered
   seg_ready      out   1            core_clk   S    the block takes the beat
   seg_data       in    256          core_clk   S    beat bytes
   seg_side       in    64           core_clk   S    beat sideband
   name_valid     out   1            core_clk   N    a word is offered
   name_ready     in    1            core_clk   N    the policy engine takes the word
   name_data      out   64           core_clk   N    record header or name word
   name_last      out   1            core_clk   N    last word of a record
   hclk           in    1                       W    fabric clock, 500 MHz
   hresetn        in    1            async      W    fabric reset, active low
   hsel           in    1            hclk       W    AHB-Lite slave select
   haddr          in    12           hclk       W    byte address
   htrans         in    2            hclk       W    transfer type
   hwrite         in    1            hclk       W    write
   hsize          in    3            hclk       W    transfer size, only 32 bits is legal
   hburst         in    3            hclk       W    ignored
   hprot          in    4            hclk       W    ignored
   hwdata         in    32           hclk       W    write data
   hready         in    1            hclk       W    bus ready
   hreadyout      out   1            hclk       W    slave ready
   hresp          out   1            hclk       W    0 OKAY, 1 ERROR
   hrdata         out   32           hclk       W    read data
   scan_clk       in    1                       W    scan shift clock, 100 MHz
   scan_en        in    1            scan_clk   W    scan enable
   test_mode      in    1            static     W    1 in scan shift mode
   scan_in        in    SCAN_CHAINS  scan_clk   W    chain inputs
   scan_out       out   SCAN_CHAINS  scan_clk   W    chain outputs
   ============== ===== ============ ========== ==== =========================================================

SCAN_CHAINS is SCAN_CHAINS_TOP + 4 x SCAN_CHAINS_LANE (sni_pkg and sni_lane_pkg), 30 + 4 x 58 = 262 in
this build. Bits from SCAN_CHAINS_TOP + l x SCAN_CHAINS_LANE upward belong to lane l. In the RTL scan_out
is tied low, and the chains are stitched in layout.

Segment stream
--------------

A beat is transferred on a rising edge of core_clk at which seg_valid and seg_ready are both high.
seg_ready does not depend on seg_valid, and the block puts no rule on seg_valid, seg_data or seg_side
between transfers. seg_ready is low while the core is in reset and from the start of memory BIST until
the next core reset. Otherwise it falls only when the beat ahead of the input waits for room in its
lane's staging ring. The ring holds 128 beats in at most four segment records of up to 127 beats each. A
beat waits when its ring is full, or when its lane already holds four queued segments and the beat starts
a segment or continues one whose record is full.

.. table:: seg_side

   ======= ============================================================================================
   bits    field
   ======= ============================================================================================
   15:0    flow handle
   47:16   sequence number of the beat's first byte
   53:48   length, the valid bytes of the beat, 0 to 32
   54      first beat of a segment
   55      last beat of a segment
   56      open, a control beat that starts a flow, with the flow's first payload byte as its sequence
   57      close, a control beat that ends the flow
   63:58   reserved, zero
   ======= ============================================================================================

Byte k of a beat is seg_data[8k+7:8k] and has sequence number seq + k. Bytes at and above the length are
ignored. Sequence numbers are compared in serial-number arithmetic (the 32-bit difference taken as
signed), so every rule below holds across the wrap.

The block checks each beat against these stream rules as it arrives:

1. The reserved bits are zero and the length is at most 32.
2. An open or close beat has first and last set and length 0, and open and close are not both set.
3. A data beat (open and close clear) has a length of at least 1, and every beat but a segment's last has
   length 32.
4. A beat with first clear continues a segment. The beat before it passed the rules and had last clear,
   and the new beat has its handle and a sequence number 32 above it.
5. A beat with first set starts a new segment. A segment still in progress ends there, its beats stand,
   and nothing is counted.

A beat that breaks a rule is dropped together with the rest of its segment, which is every following
beat up to and including the next beat with last set. A beat with first set ends the dropping and is
judged on its own. Beats before the broken one stand, because beats are forwarded as they arrive. Every
transferred beat counts in SEG_BEATS, and every dropped beat counts once in RULE_DROPS.

A beat that passes goes to lane h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6] ^ h[9:8] ^ h[11:10] ^ h[13:12] ^
h[15:14], where h is the flow handle. Every beat of a flow therefore meets the same lane.

Flows
-----

Each lane holds CONTEXTS reassembly contexts (sni_lane_pkg, 8 in this build). A flow's context is found
by its handle. The counters named below are the lane's registers (`Lane registers`_).

.. list-table:: Beats at a lane
   :header-rows: 1
   :widths: 30 50 20

   * - beat
     - outcome
     - counter
   * - open, a context is free
     - The flow gets the context.
     - OPENS
   * - open, every context holds an unfinished flow
     - A record with status no context, and no context is taken.
     - NO_CONTEXT
   * - open, no context is free, but one is closing or waits for its record
     - The open waits until a context is free, and the lane goes on taking the beats of other flows. A
       second such open, or a beat of the waiting open's flow, waits, and the lane takes no further beat
       until the waiting open has its context.
     -
   * - open for a handle with an unfinished flow
     - The earlier flow is closed as by a close beat, and the open is then handled as above.
     -
   * - data or close, handle with no unfinished flow
     - Dropped.
     - UNKNOWN_DROPS
   * - data
     - Trimmed and merged (`Reassembly`_).
     - BYTES_BELOW, BYTES_BEYOND, CONFLICTS
   * - close
     - The flow ends after its contiguous bytes (`Close and timeout`_).
     -

Every beat that reaches a lane counts in BEATS. A flow is unfinished from its open until its close or
timeout. After that, beats for its handle are dropped as unknown, and the context is free again once the
walker has passed the end of the flow and the flow's record has left name_data. A beat still in the lane
for a context that has been freed and given to another flow is dropped and counts in STALE_DROPS.

Reassembly
~~~~~~~~~~

The next expected byte of a flow is the first byte that the lane has not yet delivered to its walker.
It starts at the open's sequence number. The lane delivers each flow's bytes to the walker in sequence
order, with the first copy of each byte that it accepted, and stops at the first byte it does not hold.

Each flow owns a window of W = 2 x floor(128 / CONTEXTS) x 32 bytes (1,024 bytes for 8 contexts),
counted from the start of the 32-byte row that holds the next expected byte. A data beat's bytes are
treated as follows:

* A byte below the next expected byte is dropped and counts in BYTES_BELOW.
* A byte at or beyond the end of the window is dropped and counts in BYTES_BEYOND, but only when the next
  expected byte is missing, counting every earlier beat of the flow. While the lane holds that byte and
  has not yet delivered it, the beat waits until delivery has caught up and is then judged again, so the
  window is always counted from the row of the first missing byte.
* A byte that the lane already holds stays as it is. If any such byte of a segment differs from the held
  copy, the segment counts once in CONFLICTS.
* Every other byte is accepted.

A retransmitted byte that is still held when it arrives is compared, and one that has already been
delivered counts in BYTES_BELOW. Which of the two applies depends on how far delivery has got, which is
not visible at the ports. The two counters are therefore exact only for retransmissions that arrive after
the lane has had 64 + 2 x floor(128 / CONTEXTS) x CONTEXTS cycles (320 with 8 contexts) without a beat
while name_ready was high. The delivered bytes, and so the records, do not depend on it.

Close and timeout
~~~~~~~~~~~~~~~~~

A close ends the flow after every byte that the lane holds contiguously from the next expected byte has
been delivered. Bytes held beyond a gap are discarded. A flow also ends when no beat for it has reached
the lane for a time set by IDLE_TIMEOUT (T, in units of 64 core cycles). The timeout comes between
(T - 1) x 64 and T x 64 cycles after the flow's last beat reached the lane, later by a few cycles when several
flows time out together, since the lane takes one timeout a cycle. The count also runs while a stalled
name_ready keeps the flow's beats in staging. A new IDLE_TIMEOUT applies once its write has completed, and
a flow whose idle count has already reached it then times out. A timeout counts in TIMEOUTS and is then
handled like a close. T = 0 turns the timeout off. A close and a timeout of one flow in the same cycle end
it as a close.

Records
-------

Each open beat that reaches a lane gets exactly one record, except where a core reset or a BIST run comes
between the open and the record leaving. The record is committed when the ClientHello ends, or when the
walker stops on an error, or when the flow ends first. A context's record is committed once, and a later
close or timeout only frees the context.

The walker reads the flow's byte stream as TLS records and the ClientHello inside them:

1. Each TLS record has a five-byte header. The content type must be 22 (handshake). The version is not
   checked, and a record of length 0 is allowed. The bodies of consecutive records form the handshake
   stream, so a ClientHello can be split over any number of records.
2. The handshake type must be 1 (ClientHello). A three-byte length L follows.
3. The body holds 34 bytes of version and random, the session ID (one-byte length, at most 32 as in
   TLS), the cipher suites (two-byte length) and the compression methods (one-byte length). If the body ends there it has no
   extensions. Otherwise a two-byte extensions length follows, and then the extensions, each a two-byte
   type, a two-byte length and its data. Bytes between the end of the extensions and the end of the body
   are skipped.
4. The first server_name extension (type 0) with a nonzero length holds a two-byte list length and
   entries of a one-byte type and a two-byte length. The first entry of type 0 is the host name. Other
   entries, and later server_name extensions, are skipped. Entries after the host name are not read. A
   server_name extension that holds no name still counts as the first, and later server_name extensions
   are skipped.
5. An encrypted_client_hello extension (type 0xfe0d) anywhere among the extensions sets the encrypted
   status. It sets the encrypted status even when its length then overruns.
6. A length that reaches beyond the structure holding it (the body, the extensions, one extension or the
   name list) is an overrun, and the walker stops there. So is a session ID length above 32. A body that
   ends inside a field of the fixed part, or inside the extensions length, is an overrun. An extension
   header that the end of the extensions cuts short is an overrun. A server_name extension too short for
   its list length holds no name and is not an overrun, and the walk goes on. The walker stops at the length that overruns, or at the last byte before
   a field that the end of its structure cuts short, and the record is committed there without waiting for
   the flow to end. A body shorter than 35 bytes is an overrun once its length is read, and so is a session
   ID or cipher suites length that leaves no room for the next length field.
7. The ClientHello ends when L bytes of body have been read. Bytes after it are ignored.

.. table:: Record status bits

   ===== ================= =========================================================================
   bit   name              set when
   ===== ================= =========================================================================
   0     found             the host name was read in full
   1     truncated         the host name is longer than 255 bytes (its first 255 bytes are sent),
                           or a name word found no free word in the name store
   2     encrypted         an encrypted_client_hello extension was seen
   3     not a ClientHello a record type other than 22, or a handshake type other than 1
   4     overrun           a length reached beyond its structure, or the end of a structure cut a
                           field short
   5     timed out         the flow timed out before the record was committed
   6     closed early      the flow was closed, or reopened, before the record was committed
   7     no context        the open found every context held by an unfinished flow
   ===== ================= =========================================================================

A record with bit 3 or bit 7 set has no other bit set and carries no name. A record without bit 0 carries
no name. A record whose name lost a word for lack of store space carries the words stored before it,
which is a multiple of 32 bytes, and every later word of that name is dropped as well.

Name stream
-----------

A word is transferred on a rising edge of core_clk at which name_valid and name_ready are both high.
name_valid does not depend on name_ready. Once name_valid is high, it stays high, and name_data and
name_last stay unchanged, until the word is taken. The only exception is a core reset, which drops
name_valid at once and can cut a record short. Inside a record the block sends one word in every cycle
while name_ready is high. Records may be separated by one or two idle cycles.

A record leaves as a header word followed by ceil(n / 8) name words, where n is the name length. name_last
is set on the final word, which is the header when n is 0. Records of one lane leave in the order their
walker committed them. The order of records from different lanes is free.

.. table:: Record header word

   ====== ======================================
   bits   field
   ====== ======================================
   15:0   flow handle
   23:16  status
   31:24  name length n in bytes, 0 to 255
   33:32  lane
   63:34  zero
   ====== ======================================

Name byte 8i + k is name_data[8k+7:8k] of name word i. Bytes past the end of the name in the last word
are zero.

Registers
---------

The slave answers 32-bit transfers (hsize 2). haddr[1:0] are ignored. hburst and hprot are ignored, so a
burst is served as a sequence of single transfers. IDLE and BUSY transfers get a zero-wait OKAY. A
transfer with hsize other than 2 ends with ERROR and has no effect.

Addresses 0x000 to 0x03F are on hclk and answer with no wait state, whether the core is in reset or not.
All other addresses, mapped or not, are on the core side and are reached through a request and acknowledge
crossing. Such an access holds hreadyout low until the core has answered, and completes within 20 hclk
cycles of its address phase, including the return to idle of the access before it. Unmapped addresses read
0 with OKAY and ignore writes.

.. table:: Register map

   ======== ================== ====== ============ ===== ==================================================
   address  name               access reset        side  description
   ======== ================== ====== ============ ===== ==================================================
   0x000    ID                 RO     0x534E4901   hclk  block identification
   0x004    CORE_STATE         RO     live         hclk  bit 0 is 1 while the core is out of reset
   0x008    SCRATCH            RW     0            hclk  no function
   0x040    IDLE_TIMEOUT       RW     0x00000400   core  bits 15:0, timeout T in units of 64 core cycles
                                                         (0 off), copied to every lane
   0x044    BIST_CTRL          RW     0            core  bit 0, write 1 to start BIST, reads 1 once started
   0x048    BIST_STATUS        RO     0            core  see below
   0x04C    BIST_FAIL0         RO     0            core  fail bits 31:0
   0x050    BIST_FAIL1         RO     0            core  fail bits 42:32 in bits 10:0
   0x054    BIST_CYCLES        RO     0            core  core cycles from the start to done
   0x080    SEG_BEATS          RO     0            core  beats transferred on the segment stream
   0x084    RULE_DROPS         RO     0            core  beats dropped by the stream rules
   0x088    RECORDS_OUT        RO     0            core  records whose last word was taken
   0x08C    NAMES_TRUNCATED    RO     0            core  names cut by the name store for lack of
                                                         words, counted as the record enters the
                                                         record queue
   0x100    lane 0 registers   RO                  core  see `Lane registers`_
   0x140    lane 1 registers   RO                  core
   0x180    lane 2 registers   RO                  core
   0x1C0    lane 3 registers   RO                  core
   ======== ================== ====== ============ ===== ==================================================

Bits not named read 0, and writes to RO registers and bits are ignored. Counters are 32 bits wide,
saturate at 0xFFFFFFFF and are cleared only by a core reset. NAMES_TRUNCATED counts only the names that
the name store cut because a word found the pool empty. A name that the lane cut at 255 bytes has status
bit 1 but is not counted there.

.. table:: BIST_STATUS

   ====== ===================================================================
   bits   meaning
   ====== ===================================================================
   0      done, all five controllers have finished
   1      BIST mode is on
   2      fail, at least one fail bit is set
   3      hold, the block has stopped taking segments for BIST
   8:4    done of each controller, bit 4 the top, bits 5 to 8 lanes 0 to 3
   ====== ===================================================================

Lane registers
~~~~~~~~~~~~~~

Lane l's registers are at 0x100 + 0x40 x l + 4 x w, for the word addresses w below. They are read only.
Word 0 reads the lane's copy of IDLE_TIMEOUT, and words 11 to 15 read 0.

.. table:: Lane register words

   ==== ================ ===============================================================
   w    name             counts
   ==== ================ ===============================================================
   0    TIMEOUT          copy of IDLE_TIMEOUT (not a counter)
   1    BEATS            beats that reached the lane
   2    UNKNOWN_DROPS    data and close beats for a handle with no unfinished flow
   3    STALE_DROPS      beats of a context freed behind them
   4    BYTES_BELOW      bytes below the next expected byte
   5    BYTES_BEYOND     bytes beyond the window
   6    CONFLICTS        segments with a byte that differs from the held copy
   7    OPENS            opens that got a context
   8    NO_CONTEXT       records with status no context
   9    TIMEOUTS         flows ended by the idle timeout
   10   RECORDS          records committed by the lane
   ==== ================ ===============================================================

Responses
~~~~~~~~~

.. table:: AHB responses

   ================================================================= ==================================
   transfer                                                          response
   ================================================================= ==================================
   hsize other than 2                                                ERROR
   address 0x040 or above while CORE_STATE bit 0 reads 0             ERROR
   core-side access that is waiting when the core reset arrives      ERROR, or OKAY if the core had
                                                                     already answered
   any other                                                         OKAY
   ================================================================= ==================================

ERROR takes the usual two cycles, hreadyout low with hresp high and then both high. A write that ends with
ERROR may still have taken effect on the core side, but a core reset clears it again.

Memory BIST
-----------

A write of 1 to BIST_CTRL bit 0 starts memory BIST. Later writes do nothing until the next core reset.
The block then drops seg_ready, lets the name output finish the record it is sending, and starts the five
BIST controllers (one at the top and one in each lane) in the same cycle. Open flows are abandoned
without records, and records still waiting are lost. Each controller runs March C- with a solid and a
checkerboard background on all of its macros in parallel, and a test of the bit write mask on the
masked macros. The run takes at most 12,000 core cycles, counted in BIST_CYCLES from the cycle the write
reaches the core to done, provided name_ready is high.

Each macro has its own fail bit, which is sticky until a core reset. BIST mode stays on after done, the
block takes no traffic in it, and only a core reset leaves it, because the run overwrites every memory.

.. table:: Fail bits

   ============== ====================================================
   bits           macro
   ============== ====================================================
   0, 1           staging banks 0 and 1
   2              name store
   3 + 10l + m    lane l, macro m: 0 to 3 window data bank 0,
                  4 to 7 window data bank 1, 8 and 9 valid maps 0 and 1
   ============== ====================================================

Resets
------

Both resets are asserted asynchronously and released through a synchronizer. The logic behind hresetn
leaves reset two hclk edges after the pin rises, and the logic behind core_rst_n three core_clk edges
after it. Each reset must be held low for a minimum length, which
covers every synchronizer, pipeline and handshake that it clears (Panaro-SNI specification, Resets).

.. table:: Resets

   ============ ============== ==========================================================================
   reset        minimum low    effect of this reset alone
   ============ ============== ==========================================================================
   core_rst_n   64 core_clk    seg_ready and name_valid drop at once. Every flow, staged beat, queued
                cycles         record and counter is lost, IDLE_TIMEOUT returns to 0x400 and BIST mode
                               ends. CORE_STATE bit 0 falls, core-side accesses end with ERROR, and the
                               hclk-side registers stay readable.
   hresetn      16 hclk        The AHB side stops, hreadyout is low and SCRATCH clears. A core-side
                cycles         write already requested completes on the core side with its own address
                               and data. The crossing is idle on both sides when the reset ends. Traffic
                               continues.
   ============ ============== ==========================================================================

After core_rst_n rises, seg_ready stays low until the core has left reset, so a beat offered in the first
cycle is taken later, never lost. CORE_STATE bit 0 reads 1 within 4 hclk cycles after core_rst_n rises,
and core-side accesses before that end with ERROR. hreadyout is held low while the fabric side is in
reset, from the fall of hresetn until the slave's synchronizer releases it two hclk edges after the pin
rises. An address phase offered in the first cycle after hresetn rises is therefore extended and then
served, never lost.

Where requests meet
-------------------

.. list-table:: Requests on one address or resource
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - two lanes and the output on the name store
     - The output's read-ahead goes first. It reads the next name word of the records queued for output
       whenever its buffer of two store words has room. The lanes are served round robin, one transfer a
       cycle, and a name word, or a record carrying one, is granted only in a cycle that the read-ahead
       does not claim. A lane's transfers wait in its result buffer at the top until they are taken, and
       the lane sends at most four ahead of the grants. No word is lost, and a lane's words and records
       keep their order.
   * - a merge and a drain on one window bank
     - The merge goes first. The drain uses the cycles that the merge leaves free, and the merge's read
       of held data for a compare also goes ahead of the drain. The delivered bytes are the same in every
       order.
   * - a read and a write of one staging bank
     - The write goes first, and the read waits one cycle. Each lane's beats keep their order.
   * - an AHB access and a core reset
     - ERROR, or OKAY when the core had answered before the reset. The held read data does not change, so
       a read that ends with OKAY returns the register as it was before the reset.
   * - an AHB access and a fabric reset
     - The master's transfer ends with the fabric. A write already requested completes on the core side,
       and the next access waits until the crossing is idle.
   * - an open and a timeout on one context
     - A context that times out is not free until its record has left, so an open can take it only after
       that. A beat of the flow that arrives in the cycle its timeout fires is either taken, and the idle
       count restarts, or dropped as unknown after the timeout. An open for the handle of a flow that
       times out in the same cycle ends that flow either by the timeout or as a second open. All of these
       outcomes are correct.
   * - a close and the flow's last data
     - Data that reached the lane before the close is delivered as far as it is contiguous, and the close
       follows it. Data after the close is dropped as unknown.
   * - an open while every context is busy or waits for its record
     - The open waits while any context is closing or waits only for its record. It gets a no-context
       record only when every context belongs to an unfinished flow.
   * - two records from different lanes
     - The order on name_data is free.
   * - a BIST start and a record being sent
     - The record being sent finishes. Later records are lost.
   * - a counter read and its increment
     - The read returns the value before or after the increment.
   * - an IDLE_TIMEOUT write and running timeouts
     - The new value applies once the write has completed.

Lane partition
--------------

The lane, sni_lane, is hardened once and placed four times. All its inputs go straight into flops and all
its outputs come straight from flops, except core_clk, core_rst_n, scan_en and scan_in.

.. table:: sni_lane ports

   ============== ===== ================= ==== ================================================================
   port           dir   width             edge description
   ============== ===== ================= ==== ================================================================
   core_clk       in    1                 S    lane clock, scan_clk in shift mode
   core_rst_n     in    1                 W    synchronized core reset
   scan_en        in    1                 S    scan enable and clock-gate test enable
   scan_in        in    SCAN_CHAINS_LANE  S    chain inputs
   scan_out       out   SCAN_CHAINS_LANE  S    chain outputs
   disp_valid     in    1                 S    dispatch beat valid
   disp_data      in    256               S    beat bytes as on seg_data
   disp_side      in    64                S    beat sideband as on seg_side, rule-checked
   disp_credit    out   1                 S    pulse for each beat taken out of the input buffer
   res_valid      out   1                 N    one cycle for each result transfer
   res_seq        out   1                 N    toggles with each transfer, not used by the top
   res_record     out   1                 N    1 record, 0 name word
   res_ctx        out   4                 N    context of the transfer
   res_slot       out   1                 N    record only, 1 when the record frees the context's name word
   res_data       out   256               N    name word, bytes from res_data[7:0] upward
   res_meta       out   32                N    name word [5:0] byte count 1 to 32, [8:6] word index,
                                               record [15:0] handle, [23:16] status, [31:24] name length
   res_grant      in    1                 N    pulse, the top has taken one transfer from the lane's
                                               result buffer, which returns one credit
   slot_free      in    1                 N    pulse, the record of context slot_free_ctx has left name_data
   slot_free_ctx  in    4                 N    context of slot_free
   lreg_valid     in    1                 W    lane register read or write
   lreg_write     in    1                 W    write
   lreg_addr      in    6                 W    word address
   lreg_wdata     in    32                W    write data
   lreg_rdata     out   32                W    read data, LREG_LATENCY (3) cycles after lreg_valid
   bist_mode      in    1                 W    BIST mode, held at 1 in the mbist mode
   bist_start     in    1                 W    pulse, starts the lane's controller
   bist_done      out   1                 W    the lane's run has finished, until reset
   bist_fail      out   10                W    fail bit of each lane macro, in the order of the fail bits above
   ============== ===== ================= ==== ================================================================

The top holds LANE_CREDITS (8) credits for each lane after reset, sends a beat only with a credit and gets
one back for each disp_credit pulse. The lane's input buffer holds LANE_CREDITS beats, so the dispatch bus
has no ready.

The lane holds four credits after reset and sends a result transfer, for one cycle, only with a credit.
The top writes each transfer into a result buffer of four entries for that lane, takes the entries in
order and returns a credit with res_grant for each one it takes. A record whose status has bit 0 and bit 3 set
carries word ceil(n / 32) - 2 of its name, and the lane's next transfer is the name's last word. A lane
never sends that pair of bits for any other reason, and the store clears bit 3 before the record leaves. A name's words go
before its record, in word order, except that the record carries the name's last word in res_data. The
store takes that word when the record has status bit 0 and a name length n above 0 and the store holds
ceil(n / 32) - 1 words of the name, none of them lost. Otherwise res_data of a record is ignored. The store
also accepts a name whose words all precede its record, as a lane of an earlier build sent them. A record without
status bit 0 carries no name, and the store discards any words the lane sent for it. The name store gives
context c of lane l its own word l x CONTEXTS + c for word 0 of the name, and words 1 to 7 from a shared
pool of 64 - 4 x CONTEXTS words. The lane cuts names at 255 bytes.

Measured figures
----------------

.. table:: Figures printed by the testbench

   ====================== ===================================================================== =========
   figure                 definition                                                            limit
   ====================== ===================================================================== =========
   seg_beats_per_kcycle   beats taken per 1000 core cycles while seg_valid is held high, on      1000
                          the sustained workload
   sni_latency_cycles     cycles from the edge that takes the last beat of an in-order segment  at most 20
                          ending the ClientHello to the edge at which the record header, which
                          is the first word that the name stream sends for the flow, is first
                          offered, with name_ready high and no other traffic
   bist_cycles            core cycles from the BIST start write reaching the core to done       at most
                                                                                                12,000
   ====================== ===================================================================== =========
