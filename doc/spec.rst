Panaro-SNI specification
========================

Panaro-SNI rebuilds the byte streams of new TLS flows from the segments that the classifier steers to
it, walks the TLS records of each flow's ClientHello and sends the server name, with a flag for an
encrypted ClientHello, to the policy engine. It is built in ASAP7 for a core clock of 1.125 GHz. The
chip holds two copies, one for each packet pipeline.

The block has two levels. The top, panaro_sni, holds the segment input, a staging buffer of two
256x256 SRAMs, the dispatch to four lanes, the name store and output, the AHB-Lite register block and
the test control. The lane, sni_lane, is one hardened partition placed four times as u_lane0 to u_lane3,
west to east. A lane maps flow handles to reassembly contexts, trims and merges out-of-order bytes in an
8 KB window and walks the in-order bytes. What is seen at the ports and registers is specified in
Panaro-SNI interface, which this document does not repeat.

.. table:: Names fixed for both levels

   ========================= ============================================================================
   item                      name
   ========================= ============================================================================
   levels                    panaro_sni, sni_lane
   clocks                    core_clk 0.889 ns, hclk 2.0 ns, scan_clk 10 ns, asynchronous to one another
   modes                     func, mbist, shift
   resets                    core_rst_n, hresetn, both active low
   lane instances            u_lane0, u_lane1, u_lane2, u_lane3
   sizing parameter          CONTEXTS in sni_lane_pkg, 8, allowed from 6 to 12
   ========================= ============================================================================

Units
-----

.. table:: Top units

   ================ ==============================================================================
   unit             job
   ================ ==============================================================================
   sni_seg_in       input register and skid buffer, stream rule checks, lane select
   sni_stage        a ring of 128 beats for each lane across the two staging banks, 4 segment
                    records for each lane, read arbitration and the empty-ring bypass
   sni_dispatch     four dispatch buses with one register stage each, and the credit return
   sni_name_store   four result buses, each with a buffer of four transfers, the 64x256 name store, word
                    ownership and pool, record queue
   sni_name_out     64-bit output stream
   sni_ahb          AHB-Lite slave on hclk and the fabric side of the register crossing
   sni_regs         core side of the crossing, top registers and counters, lane register bus, BIST
                    sequence
   sni_bist         memory BIST controller, one at the top and one in each lane
   sni_clk_rst      clock muxes and reset synchronizers
   ================ ==============================================================================

.. table:: Lane units

   ==================== ==========================================================================
   unit                 job
   ==================== ==========================================================================
   sni_lane_buffer      input buffer of LANE_CREDITS beats, credit return
   sni_lane_ctx         handle-to-context map, context table, allocation, idle timeout, pending close
   sni_lane_trim        trims each beat against the next expected byte and the window, and steers it
                        to the in-order queue or the window
   sni_lane_merge       window write, row states, valid-map read-modify-write with forwarding, first
                        copy wins, conflict compare
   sni_lane_drain       delivers window bytes that have become contiguous
   sni_lane_feed        merges the trimmer's bypass and the drain into the in-order queue, with its
                        credits
   sni_lane_walk_queue  in-order queue
   sni_lane_walk_strip  record-header removal
   sni_lane_walker      ClientHello walker, with exit tables for chains of headers in a beat
   sni_lane_name        packs name fragments into words and drives the result bus
   sni_lane_regs        configuration copy and counters
   ==================== ==========================================================================

SRAMs, clock gates, clock muxes and synchronizers are instantiated only through the wrappers
sni_sram_256x256, sni_sram_64x256, sni_sram_128x64, sni_sram_64x64, sni_clock_gate, sni_clock_mux,
sni_sync and sni_reset_sync. The SRAM wrappers hold the BIST collars, which are one 2:1 mux on each
macro input.

Data path and latency
---------------------

A beat passes the input register, where it is checked and its lane is chosen, and is written into its
lane's staging ring or, when the ring is empty, passed straight on. It then crosses the die on the lane's
dispatch bus into the lane's input buffer. In the lane the context stage finds the flow's context and
the trimmer decides which bytes to keep. Bytes that start at the next expected byte, on rows the window
does not use, go straight to the in-order queue, and all other kept bytes go through the window. The
walker reads the in-order queue one beat a cycle, and the name unit sends name words and records to the
name store, from which the output sends each record as a header and name words.

.. table:: Latency from the last beat of a ClientHello to its record header, without contention

   ================================================================================ ======
   step                                                                             cycles
   ================================================================================ ======
   staging bypass and dispatch bus stage                                            2
   lane input register, context lookup and trim                                     3
   in-order queue producer                                                          1
   in-order queue, one cycle of backlog from the fixed part of the ClientHello      1
   record-header removal                                                            4
   walker                                                                           5
   record commit                                                                    1
   lane result register and result bus register                                     2
   record header and output register                                                1
   total, against the limit of 20                                                   20
   ================================================================================ ======

The counts are those of the latency run, on a ClientHello of one segment that reaches the lane one beat a
cycle. An entry that finds the in-order queue empty passes it in the cycle it arrives, so the queue
costs a cycle only when the walker has fallen behind. The walker falls behind by the cycle of the
compression methods step (`Walker and name unit`_), which the rest of the ClientHello cannot win back
because its beats follow at the full rate. The record carries its name's last word (`Results and
names`_), so it leaves the lane in the cycle after its commit, whether or not the name ends in the final
beat.

The sustained rate is one beat a cycle at the input and in each lane, whether the beats are in order or
not, except for flows of a few beats (`Contexts`_). A lane stalls only when an in-order beat waits for a queue entry, when an open already waits for a
context and a second open or a beat of the waiting flow arrives (`Contexts`_), when it holds a beat at the
window limit (`Trim`_), or when the name store has not yet taken the lane's last four result transfers.

Every byte reaches the walker through the in-order queue, which takes one entry a cycle, either a
trimmer's in-order beat or a drain row. An in-order flow of N data beats arrives in N + 2 beats, with its
open and close, and the walker spends at most N + 1 cycles on it (`Walker and name
unit`_), because the open takes no queue entry and the close leaves with the last data entry. Held data of
open flows drains in the cycles that in-order beats leave free. A reordered flow's bytes mostly become
contiguous only at its last segment, so most of them drain after its close, and the context is held until
then. A closing context therefore takes the queue first: the drain delivers it ahead of open contexts, and
while it does, in-order beats of open flows go through the window instead of the queue (`Trim`_). The
walker then spends its cycles on the flow whose end frees a context, and the diverted beats drain later in
the cycles the walker would have spent on them anyway.

Segment input
~~~~~~~~~~~~~

sni_seg_in has an input register and a one-beat skid buffer, so seg_ready comes from a flop, gated with
the synchronized core reset and with the BIST hold. The skid buffer loads whenever it is free and the
input register holds, so that its clock gate's enable does not depend on seg_valid. The rule checks of Panaro-SNI interface, Segment
stream, need only the previous beat's handle, sequence number and last flag, and they drop a broken beat
in the cycle it is checked. The lane is the XOR fold of the handle's eight 2-bit groups, so that handles
assigned in sequence spread evenly.

Staging buffer
~~~~~~~~~~~~~~

Each lane has a ring of 128 beats across the two staging banks. Beat i of lane l's ring is in bank i mod 2
at word 64 x l + floor(i / 2), so the two banks together hold 512 beats. A beat is written into its ring
unless the ring is empty and the lane has a credit, in which case it goes straight to the dispatch bus.
Each lane keeps four segment records in flops, from which the sideband of every stored beat is rebuilt,
since the banks hold only the 256 data bits. A record covers one segment's stored beats, at most 127 of
them, and a longer segment whose ring never empties goes on in a new record. A stored beat takes a new
record when it starts a segment, when its ring is empty or when its segment's record is full, and
otherwise it extends the last record. A beat waits at the input register when its ring is full, or when it
needs a new record while its lane holds four queued segments.

The banks are single ported. In each cycle a bank serves either the write of the beat at the input or
one read, and the reads of each bank go round robin over the lanes that have a beat and a credit. The
write goes first and a read that meets it waits one cycle, so the input never waits for an SRAM.

Dispatch and credits
~~~~~~~~~~~~~~~~~~~~

Each dispatch bus carries disp_valid, disp_data and disp_side through one register stage in the south
strip, to a boundary register just below its lane. The top keeps LANE_CREDITS credits for each lane and
sends a beat only with a credit. The credit loop is six cycles long: the read register, the bus stage, the
lane's input register, the lane's credit flop, the credit's bus stage and the counter. Eight credits cover
it with two to spare, so one beat a cycle is sustained, and the lane's input buffer of eight beats never
overflows, which is why the bus has no ready.

Lane
----

Contexts
~~~~~~~~

The context table holds, for each of the CONTEXTS contexts, the flow handle, the next expected byte,
the ring offsets of its window, an allocation number, an idle count and the state below. The handle
map compares a beat's handle with every context in the open state in one cycle.

.. table:: Context states

   ======== ================================================================================================
   state    meaning
   ======== ================================================================================================
   free     The context can be allocated.
   open     It holds an unfinished flow, and beats for the flow's handle map to it.
   closing  A close or timeout is pending, and its entry waits until every contiguous byte is delivered.
   closed   The close or timeout has passed the walker, and the context waits for its record to leave.
   ======== ================================================================================================

An open beat allocates the lowest free context, sets its next expected byte to the open's sequence
number, clears all of its row states and steps its allocation number. It also sends an open to the
in-order queue, which starts the walker's state for the context. If no context is free while any context
is closing or closed, the open waits in a holding register of the context stage, and the beats of other
flows pass it. A second open, or a beat of the waiting open's flow, waits in the input buffer, and the lane
takes no further beat until the waiting open has its context. The waiting open takes the first context
that becomes free beside the beat stream, and its open goes straight to the in-order queue's open port, in
a cycle in which no open in the lookup register can reach that port, so it costs no cycle of the stream.
Only when every context is open does the open get a record with status no context, sent as a no-context
entry through the in-order queue so that records keep the walker's order. An open whose handle maps to an
open context first closes that context, as a close beat would, and is then handled as above.

A context stays held after its close for the drain of its held rows, the close's 10 cycles through the in-
order queue and the walker, and its record's departure. Reordered flows therefore enter a lane at one beat
a cycle while at most CONTEXTS / 2 of them are in flight, from the open's transfer to the close's transfer
on the segment stream (four with 8 contexts), because all of them can close within one release time and as
many new flows can open behind them. The holding register lets the stream go on while the first waiting
open's context is released. Beyond that bound an open can stop the lane, which is a stall that this
specification allows.

Flows of a few beats close faster than their contexts are released, and that bound does not cover them.
With four in flight and seg_valid held high, in-order flows of 3 beats enter a lane at about 800 beats per
1000 cycles and flows of 4 beats at about 930 (the reorder run's short flows section, seeds 1 to 4). A
longer measurement gave about 990 for 6-beat flows and the full rate for 10-beat flows. Such flows miss
the one beat a cycle of each lane that the requirements set, because a context stays taken about 19
cycles after its close. The reorder run's section at the bound takes 1000 beats per 1000 cycles with 8
contexts (seeds 1 to 10).

A close does not free its context. It sets the pending close in the context table and moves the context
to closing, and from then on the handle no longer maps. The close enters the in-order queue only once no
earlier beat of the context is in the trimmer, the merge or the drain, and the drain has delivered every
byte that the window holds contiguously from the next expected byte. It goes on the drain's last data
entry of the context (`Drain`_), or alone when the window held nothing at the next expected byte.
When the walker has processed it, it reports close_done, the record is committed if it was not already,
and the context is closed. The context is free when both close_done and slot_free have arrived for it,
that is when the flow's last data has passed the walker and its record has left name_data, and an open
can take it in the cycle in which the second of them arrives. The record can leave first, when the
ClientHello ended before the close. A timeout takes the same path with a timeout entry.

The idle count of each context is cleared by every beat that maps to it and steps on a tick every 64
cycles. The context times out when the count reaches IDLE_TIMEOUT. Every beat carries its context's
allocation number through the lane, and a beat whose number no longer matches is dropped, so a beat
cannot reach a flow that reused its context.

Window
~~~~~~

The window of a lane is 8 KB in two banks. A row holds 32 bytes aligned to the sequence number, so bit 5
of a byte's sequence number selects its bank and bits 31:6 give its row index k within the bank. A bank
holds 128 rows in four 128x64 data macros, where macro m holds bytes 8m to 8m + 7 of each row and is
written with a byte mask. Word w of the bank's 64x64 valid map holds the valid bits of rows 2w (bits 31:0)
and 2w + 1 (bits 63:32). A beat that does not start on a row boundary covers one row in each bank and
writes both in the same cycle.

Each context owns R = floor(128 / CONTEXTS) rows in each bank, rows c x R to c x R + R - 1 for context c,
used as a ring. A byte of row index k is placed at row c x R + ((k - k_a) mod R), where k_a is the row
index of the open's sequence number. The context keeps an offset for its current lap of the ring and
steps it by R whenever the head wraps, and because the window limit keeps k within R rows of the head,
the modulo is a choice among three offsets. The mapping is therefore right for every CONTEXTS and across
the 32-bit sequence wrap. With 8 contexts R is 16 and a context owns 1 KB.

.. table:: Shares by context count

   ======== ==== =========== =============== ==================
   CONTEXTS R    spare rows  window (bytes)  name pool (words)
   ======== ==== =========== =============== ==================
   6        21   2           1,344           40
   8        16   0           1,024           32
   12       10   8           640             16
   ======== ==== =========== =============== ==================

Every row of the lane has a two-bit state in flops (empty, partial, complete), 256 in all. The merge sets
a row's state from the valid word it writes, the drain sets it to empty as the head leaves the row, and
allocation sets all of a context's rows to empty. The trimmer and the drain decide from the row states
alone, so the valid maps are read only by the merge, for rows that are not empty, and by the drain, for a
partial row that ends a run. The valid bits of an empty row are never used, which covers the rows left
by an earlier flow or an earlier lap of the ring, and the valid maps need no clearing after reset.

Trim
~~~~

The trimmer keeps the bytes of a data beat from the next expected byte up to the end of the window,
which is the start of the next expected byte's row plus the share of 2 R rows. It counts the bytes it
drops below and beyond. The next expected byte is the first byte not yet delivered to the walker, and
the window is counted from its row so that a drain that falls behind never shrinks it.

A beat that reaches past the window while the next expected byte is held in the window, or while an
earlier beat of the same context is between the trimmer and the merge and may fill it, is not trimmed
there. It waits at the trimmer until the drain has delivered the held run, and it is then judged again,
so contiguous data is never dropped because the drain is behind. The wait cannot block the drain, which
uses the merge's idle cycles. The window limit also stops a beat from reaching the rows of an earlier
lap that still hold undrained data.

A kept beat that starts at the next expected byte goes straight to the in-order queue when every row it
covers is empty. The rows written by beats between the trimmer and the merge count as not empty, because
their states are set only when the merge writes them. If the queue has no free entry, the beat waits at
the trimmer for one instead of going to the window, so that an in-order flow does not depend on the drain.
While the drain delivers a closing context, an in-order beat goes to the window instead, so that the
walker's cycles go to the flow whose end frees a context (`Data path and latency`_). Every other kept beat
goes to the window. A trimmer beat whose rows hold bytes, or a close whose head row holds bytes, makes no
queue entry and leaves the queue port to the drain.

Merge
~~~~~

The merge reads the valid words of the rows a beat covers, when they are not empty, and writes the beat's
bytes that are not yet valid into the data macros under a byte mask, together with the new valid words,
so the first copy of each byte wins. It must see the previous beat's valid bits in the next cycle, while
the valid map returns the old word for a row written in the same cycle. The loop from the valid-map read
through a 7-bit compare against the last written row, the forward mux and the byte mask to the write is
the lane's critical loop, and the BIST collar adds one mux to it.

Where a beat meets valid bytes, the merge reads the held data one cycle after the valid word, when the
previous write has landed, and compares it. If any byte differs, the segment counts once as a conflict
and the held byte stays. This read goes ahead of the drain.

Drain
~~~~~

The drain delivers a context's window bytes from the next expected byte onward, a row at a time, into the
in-order queue once that byte is held, in every cycle in which the merge leaves the read ports free. It
uses the row states to run over complete rows, and reads the valid word of a partial row that ends a run
no later than that row's data, so that a byte landing between the two reads is delivered on a later pass.
Delivery moves the next expected byte, and a row whose bytes are all delivered becomes empty. This holds
for a partial row too: when the valid word shows no held byte above the delivered run and no beat of the
context has reached the row since the read, the row is set to empty, so that the flow's next in-order
beat can bypass the window again. The drain sends an entry only in a cycle in which the queue port is free
of trimmer entries (`Walker and name unit`_), and only while at least three queue credits are left, so
that two stay with the trimmer and its in-order beats pass at one a cycle across a stall of the walker.

While it delivers complete rows, the drain reads on a free valid-map port the valid word of the first
partial row within the next two rows. When the head then enters that row at its start, the run is already
known and the row is delivered in the next cycle, so the last partial row of a flow costs no read cycles.
A beat that reaches the row after that read keeps it from emptying, as after the drain's own read.

The close of a closing context leaves on the drain's entry after which no byte is held at the next
expected byte and no beat of the context is in flight. Such an entry is a data entry that carries the
close or timeout, so the close takes neither a queue entry nor a cycle of the walker.

Each context has a work flag, set by a merge write of one of its rows and by a bypass that moves its next
expected byte. The drain picks a closing context first, the one whose close came first, because only its
release frees a context. A close counts in that order from the cycle after it reaches the context table, so
a pick in the cycle of a close takes the context just closed ahead of those that closed before it. Otherwise it picks round robin among the open contexts with the flag set. Every
pick clears the picked context's flag, a closing context's too. A set and a clear in the same cycle leave it set. The picked context's
table entry is loaded in the next cycle into a one-entry prefetch register, which is dropped when the
context's head row is empty and it has no close pending, and which otherwise becomes the current context
in the cycle after the current one leaves. Contexts therefore follow one another without a lost cycle,
and a context whose head row holds nothing costs the drain no cycle. A closing context whose head row is
empty while its context is not quiet (a beat of it is in the lookup register, the trimmer or the merge) is
released and picked again later, as in a run, because that beat can stand behind a beat that waits at the
trimmer for the drain.

Walker and name unit
~~~~~~~~~~~~~~~~~~~~

The in-order queue holds IQ_DEPTH (7) entries of data, close, timeout and no-context kinds, and data
entries that carry their flow's close or timeout, and takes one entry a cycle. Its producer, sni_lane_feed, takes the trimmer's bypass, no-context records and direct
closes and the drain's entries, starts with IQ_DEPTH credits and gets back every entry the walker
removes, up to two in a cycle. An open takes neither an entry nor a credit. It passes the feed in a
register of its own beside the entry port and starts the walker's state for its context one cycle after
it reaches the queue, so an open beat leaves the port free. An entry that arrives while the queue is
empty goes straight to the record-header stage in the same cycle. A close or timeout that directly follows the last data entry
of its own flow leaves with that entry, whether the two meet in the queue or the data entry has just
entered the record-header stage, so a close costs the walker no cycle.

A pipelined stage ahead of the walker removes the five-byte TLS record headers from each context's stream
and checks their content type. It takes one beat a cycle for any number of record boundaries in a beat,
so fragmented ClientHellos cost the walker nothing. The walker then takes one beat a cycle for every legal
ClientHello, whatever number of extension headers a beat holds (a beat can hold eight empty extensions).
The chained fields of the fixed part cost it at most one extra cycle for each ClientHello, wherever the
beat boundaries fall among them. The session ID and cipher suites fields are resolved without a stall.
The compression methods step holds its beat for one cycle and finds the first extension, whose position
the context keeps. The extensions length is the two bytes before that position. It is read in the step's
second cycle when the beat holds it, or else when the flow's beat that holds it is walked, and it is
checked against the end of the body in the same cycle, which also walks that beat's extension chain.
Each context keeps the end of its extensions, and the chain is judged against it in the stage after the
exit table, a long skip one stage later. The queue absorbs the extra cycle, and the two data-free control
beats of each flow give it back. The walker's state for each context is saved and restored on a context
switch without a lost cycle. Its parse rules and the statuses are those of Panaro-SNI interface, Records.

The name unit packs each context's name fragments into 32-byte words, so only a name's last word is
partial. It sends every full word on the result bus as it fills, and the record then carries the name's
last word, partial or full, in res_data. When the fragment that completes a word and spills past it
arrives in the cycle of the commit, the record goes first with that full word, and the partial last word
follows as the lane's next transfer, so the record still leaves the lane in the cycle after its commit.
Names longer than 255 bytes are cut there.

Sizing parameter
~~~~~~~~~~~~~~~~

CONTEXTS is 8, the planned value, and every value from 6 to 12 is allowed. Run r25 synthesized the lane
at 6, 8 and 12 contexts, with only CONTEXTS changed, before the parse rules of Panaro-SNI interface,
Records were mended and the result bus took credits, which added about 340 registers at 8 contexts. The
figures below are those of run r25.

.. table:: Lane at synthesis by context count (run r25)

   ======== ======== ==========
   CONTEXTS cells    registers
   ======== ======== ==========
   6        95,346   20,579
   8        99,097   21,867
   12       106,584  24,443
   ======== ======== ==========

A context costs 644 registers and about 1,870 cells, most of them in the walker's parse stage, the name
unit and the context table. About 84,000 cells do not depend on the count, because the walker and the
name unit take one beat a cycle at any density of extension headers, the input buffer holds eight beats
and the merge works on whole 32-byte rows. The context count is therefore a small lever on the lane's
size, and even 6 contexts leave the lane at 3.7 times the estimate of 26,000 cells.

CONTEXTS stays at 8 because 6 would save only 3,751 cells (3.8%) and would break the lane's rate of one
beat a cycle with four reordered flows in flight. A context is held after its close until the walker has
passed the close and its record has left, and an open that finds no context free waits while one is
closing or closed (Contexts). At 6 contexts the four flows in flight and the two before them therefore hold every context. The line-rate
section of the testbench's reorder run keeps four reordered flows in flight into one lane, and at 6
contexts its input stalled for 33 cycles and the run failed at both levels, while it passes at 8.

Results and names
-----------------

A record is a header word, with the flow handle, the status, the name length and the lane, followed by
the name in 8-byte words (Panaro-SNI interface, Name stream, and Records for the status bits). The lane
supplies the handle from its context table and the status and length from the walker, and the name
store corrects the length and sets the truncated bit when a name lost words to an empty pool.

Each lane drives its result bus from flops and sends a name word or record in any cycle in which it
holds a credit. It holds four credits after reset, spends one on each transfer and gets one back with each
res_grant pulse, so its name words and records stay in order and can leave one a cycle. The name store
writes each transfer into a buffer of four entries for its lane and grants from the head of the buffer.
Four credits cover the loop from the lane's result register through the buffer, the grant register and
the lane's input register. A name word is written into the store in the cycle of its grant. The word that
a record carries is written in the next cycle from the record's entry, which the lane cannot refill before
its credit has returned.

A record may carry its name's last word in res_data. The store takes the word from a record that has the
found bit and a name length n above 0 when it holds ceil(n / 32) - 1 words of that name and none was lost,
and places it as the name's last word. Otherwise the res_data of a record is ignored. The lane sends its
name's last word in this way, and the store also accepts a name whose words all precede the record. A
record whose status lacks the found bit carries no name, whatever words the lane sent for it. The store gives it a name length
of 0 and discards those words, whose pool words return with the record.

A record that has both the found bit and the not-a-ClientHello bit is sent ahead of its last word. It
carries word ceil(n / 32) - 2, and the lane's next transfer is word ceil(n / 32) - 1. The store takes the
pool words for both when it takes the record, so the record's length and truncated bit are final when it
enters the queue. When only one pool word is free the carried word takes it and the name is cut to
ceil(n / 32) - 1 words, which is the result the other order gives. The store clears the
not-a-ClientHello bit before it queues the record, and the reader does not read the last word until it has
arrived.

The name store is a single-ported 64x256 SRAM. Word l x CONTEXTS + c belongs to context c of lane l and
holds word 0 of its name. Words 1 to 7 of a name come from the shared pool of the other 64 - 4 x CONTEXTS
words (32 with 8 contexts), each with a used bit and a tag of lane, context and word index in flops, and
the lowest free word is taken first. A word that finds the pool empty is discarded, with every later word
of the same name, and the record is marked truncated and counted in NAMES_TRUNCATED. A name that the lane
cut at 255 bytes is marked truncated by the lane and is not counted there. A context is not reopened until
its record has left, so its own word is never overwritten early and a name of up to 32 bytes always
completes. Name words
therefore never wait for space, and incomplete names cannot block the stream that would complete them.
Records wait for room in the record queue of 8 entries, which only the output frees. A stalled name_ready
backs up to seg_ready, and while it lasts long names can be truncated.

The output sends the queued records in order. Its output register is followed by a skid register: a
word that the port does not take moves into the skid register, and the output register goes on loading
while the skid register is empty. name_ready thus reaches only the skid register and the record-done
flag (the skid register copies the output word whenever it is free), and the port shows the skid
register's word while it holds one, so the order of words and the
interface's rules are unchanged and no cycle is added when name_ready is high. A reader runs ahead of it through the record queue and reads
the records' name words into a buffer of two store words, one read in every cycle in which the record at
the reader has a word left and the buffer has room, and it passes a record without a name in one cycle.
The output starts a record's header only when the record has no name or its first word is in the buffer or
being read, so the header and the ceil(n / 8) name words leave back to back, four from each store word,
while name_ready is high. Records may be separated by one or two idle cycles, and inside a record there is
none. A record that arrives while the output and the reader are idle and the port is free has its first
word read in the cycle of its grant, or taken from the bus when the record carries it and n is at most 32,
and its header is offered in the next cycle.

Each result buffer keeps, beside its head entry's control fields, the head context's stored word count and
truncated bit, and whether the record carries a word that the store takes, holds its first word in the
store, or can pass it straight to the word buffer. These are loaded with the head, and when the transfer
granted in the same cycle writes the head's context, they are taken from that update, so the arbitration
starts from flops. The reader keeps the lane, context and word count of its queue entry in flops of its
own, and the pool's empty and two-free flags are registered with the used bits.

The store's port is decided a cycle ahead from flops. The reader goes first. A name word, or a record
that carries one, is granted only in a cycle that the reader does not claim, while a record that carries
no word needs only room in the queue. A last word that follows a record sent ahead goes before any other
transfer, the one the reader waits for first. When the reader waits for it, the word goes straight into
the word buffer and needs no port, so the name words still leave back to back. The lanes are served round
robin, one transfer a cycle. A departing
record's pool words return to the pool in one step, and slot_free goes to the lane when the record's last
word has been taken.

Memories
--------

.. table:: Macros

   ============== ===================== ============ ================== ===============================================
   role           macro                 count        where              addressing
   ============== ===================== ============ ================== ===============================================
   staging banks  fakeram7_256x256      2            top, south centre  word 64 x l + floor(i / 2) in bank i mod 2
   name store     fakeram7_64x256       1            top, north centre  owned word l x CONTEXTS + c, or a pool word
   window data    fakeregfile_128x64    8 per lane   lane side edges    row c x R + place in share
   valid maps     fakeregfile_64x64     2 per lane   lane centre        word floor(r / 2) for row r
   ============== ===================== ============ ================== ===============================================

The block holds 43 macros. The single-ported macros return read data in the cycle after the read. The
register files have one write and one read port on separate clock pins, both driven by core_clk, and a
read of the row being written in the same cycle returns the old contents.

Registers and crossing
----------------------

The register map, with reset values and access types, is in Panaro-SNI interface, Registers.

.. table:: Register map summary

   ============== ======== ===================================================================
   addresses      clock    contents
   ============== ======== ===================================================================
   0x000 to 0x03F hclk     ID, CORE_STATE, SCRATCH
   0x040 to 0x07F core     IDLE_TIMEOUT, BIST control, status, fail bits and cycle count
   0x080 to 0x0FF core     top counters
   0x100 to 0x1FF core     four lane windows of 16 words, read over the lane register bus
   0x200 to 0xFFF core     unmapped
   ============== ======== ===================================================================

Addresses 0x000 to 0x03F, which hold ID, CORE_STATE and SCRATCH, answer on hclk at once. Every other
address is on core_clk and is reached through a four-phase request and acknowledge crossing. The fabric
side holds the address, direction and write data, raises the request and inserts wait states, and the core
side captures the fields, performs the access, holds the read data and raises the acknowledge. Both
request and acknowledge pass a two-flop synchronizer. The held fields have no reset and load only with the
request or the acknowledge, so a reset on one side cannot change what the other side samples. Their load
enables are made of flops alone and leave out the synchronized reset, which falls asynchronously, so a
reset that falls at the edge that raises a request loads the fields whole or not at all. The fabric
side raises a new request only when it sees the acknowledge low, so a transfer cut by a fabric reset
finishes on the core side before the next one starts. CORE_STATE bit 0 is the synchronized core reset, and
the fabric side ends a transfer with ERROR when it sees the core in reset.

sni_regs reaches each lane's registers over a lane register bus of fixed latency. A lane registers the
access in and the read data out, so read data returns LREG_LATENCY (3) cycles after lreg_valid at the
lane. The top adds one register stage each way beside each lane (`Lane boundary`_), which sni_regs counts
as LANE_PIPE_STAGES = 2, so it waits LREG_LATENCY + LANE_PIPE_STAGES + 1 = 6 cycles for a lane's read
data. IDLE_TIMEOUT writes go to all four lanes at once.

A core-side access costs one hclk cycle to raise the request, at most three core cycles to synchronize
it, ten core cycles to capture, decode and wait for a lane's read data, and at most three hclk cycles to
synchronize the acknowledge, about ten hclk cycles in all. The return to idle of the previous access adds
about five, since the request's fall and the acknowledge's fall each cross once more. The bound of
20 hclk cycles in Panaro-SNI interface, Registers, leaves a quarter of it in hand.

Resets
------

Both resets assert asynchronously and release through sni_reset_sync, two flops with a synchronous
release. In test_mode the raw pin passes, so scan controls the reset. The bypass is an inverter on
test_mode and an AO22 cell of the kit, one AND term taking the pin and the other the synchronizer, so that
case analysis on test_mode cuts the other arc in each mode. A mux left to synthesis was mapped with a
consensus term, which kept the raw pin on every func-mode path. No other flop has an asynchronous
reset, because ASAP7 has no scan flop with one. Datapath registers have no reset, and every control flop
(valid bits, states, pointers, counters) has a synchronous reset. Each unit of the top and each lane's
core_rst_n port takes the synchronized core reset from a register of its own, which placement puts among
the unit's flops, so every unit leaves reset on the same edge, one after the synchronizer. A single
buffered net from the synchronizer to about 11,000 top flops and the lanes' pins took over a core period
at the slow corner in run r35. seg_ready and name_valid are gated with the synchronizer's output itself,
so they fall with the reset pin.

A core reset alone clears every flow, staged beat, record and counter on the core side and ends BIST
mode. Because every row state becomes empty, the window needs no clearing. It must last until every
core flop has seen a clock edge in reset and the register crossing has come back to idle. The crossing
sets the bound. The core reset reaches CORE_STATE on hclk after at most three hclk edges, the fabric side
ends its transfer with ERROR and drops its request on the next edge, and the request must then be low at
the core's request synchronizer before the core leaves reset. If the reset were shorter, a request raised
before it would be served after it. This chain takes at most four hclk cycles plus one core cycle, about
10 core cycles. The minimum of 64 core cycles is six times that, which leaves room for re-timing the
reset's distribution across the die.

A fabric reset alone clears the AHB slave and drops the request. A core access already requested still
runs. It takes at most three core cycles to see the request, ten to answer, one to drop the
acknowledge once it sees the request low, and three hclk cycles for the fabric side to see the
acknowledge fall, at most ten hclk cycles in all. The minimum of 16 hclk cycles covers it, so the
crossing is idle on both sides when the reset ends. The fabric side also waits for the acknowledge to be
low before any new request, so a shorter reset is still safe but delays the first access.

hreadyout is held low while the fabric side is in reset, that is from the fall of hresetn until the
slave's synchronizer releases it two hclk edges after the pin rises. An address phase offered in the
first cycle after the reset is therefore extended until the slave can take it, and it is then served.

Clocks and modes
----------------

core_clk enters at the south centre and hclk and scan_clk on the west edge. sni_clk_rst, in the west
column, holds two clock muxes, core_clk or scan_clk and hclk or scan_clk, both selected by test_mode. Each
mux is built like the reset bypass from an inverter and an AO22 kit cell, so that case analysis on
test_mode leaves one clock arc in each mode. The muxed core clock drives the top and the four lanes
through one tree, balanced to the lanes' insertion delay at their clock pins, and the muxed fabric clock
drives only the AHB slave.

.. table:: Modes

   ======== ============ ============================== =========================================
   mode     test_mode    clocks                         what is timed
   ======== ============ ============================== =========================================
   func     0            core_clk 0.889 ns, hclk 2.0 ns function, with the BIST mode register at 0
   mbist    0            core_clk 0.889 ns, hclk 2.0 ns the BIST mode register held at 1 by case
                                                        analysis, so the collars pass the controllers
   shift    1            scan_clk 10 ns on both muxes   shift and capture at scan_clk, scan_en free
   ======== ============ ============================== =========================================

Only three signals cross between core_clk and hclk: the request, the acknowledge and the core reset state,
each through sni_sync. The held fields of the crossing are sampled only under the handshake. Clock gates
are ICG cells behind sni_clock_gate with their test enable on scan_en.

In shift mode scan_clk clocks both trees, and the two must then arrive together, because capture paths
cross between them. The core tree spans the die and the lanes' own insertion delay, while the fabric tree
serves the AHB slave alone, so the fabric registers would clock about 0.9 ns ahead of the core's at the
slow corner. Hold buffers cannot make up that difference on the register crossing, whose fields function
mode bounds at one core period. The layout therefore puts a delay line on the scan clock's input of the
fabric clock mux, sized so that the fabric registers reach the mean clock arrival of the core registers
at the slow corner. The line is passed only in shift, since test_mode selects it, and function and BIST
timing do not see it. The layout gates the ports of the top's own 30 chains with scan_en, as the RTL gates
the lanes' chains, so that outside shift no functional register reaches scan_out.

Memory BIST and scan
--------------------

Memory BIST and scan are described for integration in Panaro-SNI BIST and scan. Five controllers, one at
the top and one in each lane, run March C- (10 N operations) with a solid and a checkerboard background,
and the lane controllers add a mask pass of 5 N on their masked register files. All macros of a
controller run in parallel over the deepest macro's addresses, so the 256-word staging banks set the
length.

.. table:: BIST length

   ============ ===================== ========================= ==========
   controller   deepest macro         operations                cycles
   ============ ===================== ========================= ==========
   top          256 words             2 x 10 N                  5,120
   lane         128 words             2 x 10 N + 5 N            3,200
   ============ ===================== ========================= ==========

With the hold, the wait for the output to reach a record boundary and the registered done, the run takes
about 5,200 cycles against the limit of 12,000.

Every flop but the reset synchronizers is a scan flop. A chain holds at most 400 flops, and all chains of
the block, lane and top, are within 5% of one another, so both levels share one chain length L. With
F_lane and F_top the flop counts of the first synthesis, a lane has SCAN_CHAINS_LANE = ceil(F_lane / L)
chains and the top SCAN_CHAINS_TOP = ceil(F_top / L). L is 370 rather than 400, which leaves room for 8%
more flops at either level before a chain passes the limit.

.. table:: Scan chains derived from the flop counts of the first synthesis

   ==================== ========= ======== =============== ==========
   level                flops     chains   flops a chain   source
   ==================== ========= ======== =============== ==========
   sni_lane             21,440    58       369.7           run r05
   panaro_sni, own      ~7,300    20       ~365            run r08
   ==================== ========= ======== =============== ==========

The top first had 18 chains from run r04's 6,549 flops, and run r08 stitched them at 406 flops, since the
name path's later changes added flops, so the top had 20. The name store's result buffers, four
transfers for each lane, took the top from about 7,400 to about 11,100 flops, so the top now has 30. The
counts are set as SCAN_CHAINS_LANE in sni_lane_pkg and SCAN_CHAINS_TOP in sni_pkg, so the block has
30 + 4 x 58 = 262 chains and its scan_in and scan_out are 262 bits wide. Chains are stitched by location after the first placement. The top's count includes the
four flops of the reset synchronizers, which are not on a chain. The lane's 58 chains measured 369 to 370
flops on run r06's stitched placement and 375 to 376 on run r12's. Run r12 stitched the top at 25 chains for a
trial and counted 7,312 flops on them, so its 20 chains then held 365 to 366, 2.8% shorter than the lane's.

Floorplan
---------

Top outline
~~~~~~~~~~~

The outline is about 1.6 times as wide as tall, and its height is set by the macros. The south strip
must hold the 84.0 um staging banks, the lanes are 136 um tall, and the north strip must hold the 46.8 um
name store and clear the 40 um fuse square. These add up to 266.8 um, and with the gaps between the
strips and the lanes and the edge clearance the outline is about 278 um tall and 1.6 x 278 = 445 um wide.
The north strip is then about 50 um tall, so the fuse square lies inside it and cuts no lane.

The four lanes stand in one row with channels of at most 12 um, between a full-height west column and the
east edge. A channel holds the register stage for the next lane's west pins and carries their 86 signals
north and south on M5 and M7, which need well under a tenth of its tracks, and the top's straps. Four
lanes of 85 um and three channels take 376 um, which leaves about 64 um for the west column after the
edge clearance. The column holds the AHB slave, the register file, the top BIST controller, the test
logic, the clock muxes and the reset synchronizers beside their west pins. The south strip holds the
segment input, the two staging banks back to back at the centre of the lane row with their pins facing a
logic column between them, and the dispatch registers below each lane. The north strip holds the result
registers above each lane, the name store at the centre of the lane row and the output registers. The
northeast 40 um square is a placement and routing blockage on M1 to M7. The result register of u_lane3
stands west of it, in the band between the lane and the square, and its bus goes round the square. Macros
are placed R0 or MY only. The final outline and the top's own utilization come from the first placement.

The first placement of the top (run r04) used a lane of 244.9 x 136.08 um, and the outline came to
1,082 x 282 um, an aspect ratio of 3.8. The lane holds four times the planned cells (`Lane outline`_), so at
the planned height the row of lanes alone is over 1 mm wide. The lane is therefore made taller and
narrower, until the outline comes to 1.6 to 1.

Each strip holds its macros with a 2.0 um halo on either side, and a band for the east-west wires that
cross the middle of the die. Over a lane only M7 is free, and it runs north to south. Over an SRAM only
M6 runs east to west, so the wires that cross the middle pass over the macro on M6 or beside it in the
band on M2, M4 and M6. The router's layer adjustment, the rails and the straps leave about 65% of the
tracks, which are 15.6 a micron on M6 and 64.2 on the three layers together, and the band is sized to
fill 70% of what is left. In run r24, 1,530 wires cross the middle of the south strip (the staging read
data and the dispatch buses) and 800 that of the north strip (the result buses). The name store's result
buffers, four transfers for each lane, put 3,150 nets across the middle against 3,018 tracks in run r36,
and global routing failed, so the north strip takes 1,200 wires. The north strip must also hold the fuse
square with a halo, so that it cuts no lane.

.. table:: Strip heights

   ====== ================ ========== ============================= ======================= ==============
   strip  macro            height     crossing over the macro (M6)  band                    strip
   ====== ================ ========== ============================= ======================= ==============
   south  staging banks    84.0 um    84.0 x 15.6 x 0.65 = 853      (1,530 - 853) / 29.2    111.24 um,
                                                                    = 23.2 um               412 rows
   north  name store       46.8 um    46.8 x 15.6 x 0.65 = 475      (1,200 - 475) / 29.2    75.60 um,
                                                                    = 24.8 um               280 rows
   ====== ================ ========== ============================= ======================= ==============

Here 29.2 is 64.2 x 0.65 x 0.70 tracks a micron, and each strip is 2 x 2.0 um of halo, the macro and the
band, on whole rows. The north strip's 75.60 um is more than the fuse square's 42 um with its halo. The
flow takes the macros' heights from their abstracts. In run r24 the south strip was 127.98 um, with a
fixed band of 40 um, and the north strip 64.8 um.

With the flow's west column of 64.0 um, channels of 10.0 um, an east margin of 4.0 um and 2.16 um of edge
clearance on each side, lanes of width w and height h give an outline of

   W = 102.32 + 4 w and H = 191.16 + h um.

The lane's area is fixed by its cells, so W = 1.6 H sets its height. Run r24 took the lane's 882 rows
from the former H = 197.1 + h, and gave a lane of 149.15 x 239.22 um and an outline of 698.9 x 436.3 um
(304,950 um²), an aspect ratio of 1.60, with channels of 9.97 to 10.02 um. The top's own cells (6,539 um²
routed) filled 4.6% of its rows. The derived strips with the same lane give 698.9 x 416.6 um (291,180
um², run r25b) and an aspect ratio of 1.68. Run r26 derives the lane's height again from the formula above, with
the lane's 17,068 um² of cells after the register tables were reshaped (run r25): W = 1.6 H gives a core height of
248.0 um, which rounds up to 919 rows, a lane of 145.15 x 249.21 um and an outline of 682.9 x 426.6 um
(291,340 um²), 1.60 to 1. The lane's height stays 249.21 um since then. With the repairs of runs r36 and r37
the lane is 149.90 um wide (its cells at 53% utilization), and with the north strip for 1,200 wires the
outline is 701.9 x 440.4 um (309,118 um², run r37), 1.59 to 1, within the die area goal of 314,000 um².

Lane outline
~~~~~~~~~~~~

The lane's height is set by its macros. Bank 0's four data macros stand in a column on the west edge,
mirrored so that their pins face east, and bank 1's stand on the east edge facing west. The two valid
maps sit back to back at mid height in the centre, each facing its bank's merge logic. The input, context
map and trimmer are in the south, the merge in the middle, and the walker, name unit and result
registers in the north. Four 33.6 um register files take 134.4 um, the least height a lane can have,
and the plan's lane is 136.08 um tall. The lane's height is set instead by the top's outline (`Top
outline`_): 919 rows of 0.27 um (248.13 um) and a 0.54 um margin on each side make it 249.21 um tall, with
the register file columns at mid height.

The width follows from a standard-cell utilization of 53% in the rows left by the macros. With A the
standard-cell area, h the core height, a 2.0 um macro halo, two columns of four 8.36 x 33.6 um register
files with their halos (2 x 10.36 x 138.4 = 2,868 um²) and a centre block of (2 x 8.36 + 4.0) x
(28.0 + 4.0) = 663 um²,

   W = (A / 0.53 + 2,868 + 663) / h + 2 x 0.54 um.

With the planned 26,000 cells, an average cell of 0.16 um² gives A = 4,200 um² and, at the planned height,
a lane of about 85 um. The measured figures below are those of the first synthesis and floorplan of the
lane with the reworked walker (run r05) and of runs r24 and r26, whose heights follow from the top's
outline.

.. table:: Lane outline

   ============================ =================== ===================== =================== ===================
   figure                       plan                run r05               run r24             run r26
   ============================ =================== ===================== =================== ===================
   cells                        26,000              102,126 at synthesis  99,097 at synthesis 101,028 at synthesis
   standard-cell area A         4,200 um²           16,068 um²            16,812 um²          17,068 um²
   height                       136.08 um           136.08 um             239.22 um           249.21 um
   width W                      about 85 um         251.3 um              149.15 um           145.15 um
   utilization at floorplan     53%                 53%                   53.1%               53.0%
   ============================ =================== ===================== =================== ===================

The synthesis report gives 17,165 um² for the same netlist, while the floorplan counts 16,068 um² of
standard cells, and W is computed from the latter. The average cell is 0.157 um², as planned, so the width
follows the cell count. The lane has four times the planned cells, most of them in the walker and the name
unit, and is three times the planned width.

Lane boundary
~~~~~~~~~~~~~

Dispatch buses enter each lane on its south edge and result buses leave on its north edge, both on M5
between the macro columns. The register bus, BIST signals and reset enter on the west edge on M6, above
the macro column, and reach it through the channel or the west column. Scan ports are on the south edge,
one chain's pair after each of 58 equal shares of the dispatch pins.

.. list-table:: Lane pins by edge
   :header-rows: 1
   :widths: 8 8 54 30

   * - edge
     - pins
     - ports
     - layer and span
   * - south
     - 440
     - disp_valid, disp_data, disp_side, disp_credit, core_clk, scan_en, scan_in, scan_out
     - M5, between the macro columns
   * - north
     - 302
     - res_valid, res_seq, res_record, res_ctx, res_slot, res_data, res_meta, res_grant, slot_free,
       slot_free_ctx
     - M5, between the macro columns
   * - west
     - 86
     - core_rst_n, lreg_valid, lreg_write, lreg_addr, lreg_wdata, lreg_rdata, bist_mode, bist_start,
       bist_done, bist_fail
     - M6, over the macro column

At three M5 tracks (0.144 um) a pin, the south edge needs 63.4 um. The lane of run r24 has 127.3 um
between its columns, while a lane of the planned 85 um would have had 63 um, too little for 58 chains.

Every lane port is registered on both sides. The top's dispatch registers stand in the south strip just
below the lane, and its result registers just above it. The top also re-registers the lane register bus
and the BIST start beside each lane's west edge, one stage each way, because the west column is up to 300
um from u_lane3. sni_regs counts these stages as LANE_PIPE_STAGES = 2 in its wait for lane read data. The
lanes see bist_start through the stage and their own input flop, and the top delays its own controller's
start by two flops to match, so all five controllers still start together. Each boundary path is therefore
a flop, a route of less than about 30 um across the edge, and a flop. The long legs, up to about 200 um
from the staging read register to the dispatch registers, from the result registers to the name store and
from the west column to the register stages, are register to register inside the top and have a whole
cycle. In the outline of run r24 u_lane3 stands about 480 um from the west column, and the centres of
the outer lanes stand about 240 um from the staging banks.

.. table:: Lane port budgets (external delay at the lane pin, core_clk at 0.889 ns)

   ======================================= ========== ===================================================
   ports                                   budget     basis
   ======================================= ========== ===================================================
   disp_valid, disp_data, disp_side (in)   150 ps     top flop's clock to output and a short route
   disp_credit (out)                       100 ps     short route and the top flop's setup
   res_grant, slot_free* (in)              200 ps     top flop, fanout of the grant, short route
   res_* (out)                             150 ps     short route and the top flop's setup
   lreg_*, bist_start (in)                 200 ps     register bus flops of the west column, buffered
   lreg_rdata, bist_done, bist_fail (out)  150 ps     buffered route to the west column
   core_rst_n (in)                         350 ps     reset tree from the synchronizer in the west column
   ======================================= ========== ===================================================

The budgets leave the lane most of the cycle for its side of each path, and the top checks its side in
flat timing, with skew at the port registers measured across the boundary.

The skew across the boundary is the capture register's clock arrival less the launch register's, with
the common clock path's pessimism taken off. Every boundary path is a flop, an inverter (the scan flops
have only QN), a short route and a flop, so a capture clock later than the launch clock eats hold, and
one earlier eats setup. The budgets give the limit on each side.

- Top to lane (dispatch bus, res_grant, slot_free). The lane closed hold against a minimum input delay of
  0, its own hold time and uncertainty included, so the top's data must not reach the lane pin before the
  lane's mean clock arrival. A lane register clocked s later than the top's launch register therefore
  needs s at most the launch side's minimum clock-to-pin delay. At the fast corner with the early derate,
  a lightly loaded SDFHx1 gives 42.3 ps from clock to QN and an inverter behind it 6.6 ps (flat timing of
  run r24), so no such path is shorter than 48.9 ps and s must stay below that. The shortest dispatch
  path of run r24 takes 49.2 ps.
- Lane to top (disp_credit, result bus). The lane promises no more than its minimum output delay of 0,
  so that side is covered by the lane's own clock-to-pin delay in its fast view (61.3 ps, run r24), less
  the top's hold uncertainty of 8 ps and its flop's hold time (-0.7 ps), which leaves 54.0 ps.
- Setup. A capture clock earlier than the launch clock by s leaves the lane 150 ps less s for a dispatch
  input and the top 150 ps (100 ps for disp_credit) less s for a result. The dispatch route of run r24
  already takes up to 282 ps from the top's clock to the lane pin at the slow corner, more than the
  150 ps budget with no skew at all, so setup across the boundary rests on flat timing, which gives the
  lane's input register the rest of the cycle, and not on the budget.

At the slow corner the same delays are 104.4 ps and 129.4 ps, so the fast corner binds. The bar is kept at
5% of the core period, 44.5 ps, at both corners, which is 4.4 ps inside the tighter fast-corner limit of
48.9 ps and leaves that for the route's own spread.

The top's registers on each lane's dispatch and result pins take their clock from the net that drives that
lane's clock pin, through a line of buffers that runs up the channel beside the lane to the north strip.
The line ends in one BUFx6f for each cluster of at most 16 clock pins within 40 um, which keeps the slew
at the name store's registers under the 60 ps bar. The line is sized so that the dispatch registers clock
with the lane's latest registers in its view and the result registers with its earliest, so the two ends
of a boundary path share the tree down to the lane pin. In run r25 this gave 44.0 ps at the fast corner and 71.8 ps at the slow corner, where the credit
counters and the grant registers, which sit by the staging banks and the name store, are still over the
bar.

Tree balance
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, midway between the early and the late
arrival, at each corner. The top's layout flow and its sign-off take that mean over the top's own
registers, since the lane views and the SRAM models describe no flops. Flat timing takes it over every
clock sink of the flat block, 7,262 at the top and 21,877 in each lane, the memories' clock pins among
them. The lanes hold 92.3% of those sinks, so flat timing counts the top's port budgets from the lanes'
registers, and a gap d between the lanes' mean and the top's moves flat timing's reference by 0.923 d.
Every port path of the top gains or loses that much in flat timing against the top's own timing.

A lane's registers clock at its pin's arrival plus the lane's own mean insertion delay, which depends on
the slew at the pin. Each corner's view session of the lane writes that mean at clock slews from 0 to
80 ps beside the view (sni_lane_CORNER.clock):

.. table:: Lane insertion delay, the lane registers' mean behind the lane pin

   ======== ============= ============= ============================ ================================
   corner   at 0 ps slew  at 30 ps      lane sign-off (BUFx4 driver) view's clock tree path, min to max
   ======== ============= ============= ============================ ================================
   slow     300.9 ps      309.8 ps      308.4 ps                     286.3 to 335.0 ps
   fast     177.4 ps      183.7 ps      181.4 ps                     168.9 to 195.4 ps
   ======== ============= ============= ============================ ================================

The tree builder hangs the lane pins on the tree as if the view's clock tree path were the insertion
delay, and the top's tree then shortens more than the lanes' branches from the placement's estimate to
the routed wires. In run r27 the lanes' registers came out 13 ps after the top's at the slow corner, and
run r29's tree missed the segment input's budget by 19.4 ps in flat timing on the same cause.

Once the tree stands, each lane pin therefore gets a driver of its own on the input of the tree buffer
that served it. The lane's gap to the top's mean is taken at the slow and at the fast corner, with the
lane's mean read at the slew of its pin, and the larger of the two is made as small as the driver's size
allows. A lane that stays late at its earliest size first loses a delay stage and then moves one tree
level up, at most six, with a BUFx12 repeater every 160 um from the tree buffer that now feeds it, so that
the branch keeps a slew far under the limit. A lane early by more than 8 ps takes a BUFx2 delay stage
ahead of its driver, up to eight. The boundary lines of the lane then branch off ahead of the driver, and
after them, since they move 627 of the top's registers a lane, the choice is made again, with the lines
climbing together with their lane. A line's root then takes the driver's input again, at the end of the
branch's repeaters, because left on the upper net it would draw that net across the die. The ECO sizes each driver again on the extracted wires of the routed
top. The typical corner is not balanced and rests on flat timing.

Lane 3 stands furthest from the tree's root. Its branch climbs five levels with three repeaters and still
carries more wire than the top's tree, so its delay shrinks less from the slow to the fast corner, and its
gap cannot be brought under about 10 ps at the slow corner and 20 ps at the fast at once. The gaps that
flat timing reads, and the port margins left with them, are given in run r31's record.

Power
~~~~~

The lane has M1 and M2 rails, M5 and M6 straps and its supply pins on M6, and the register files' M4
rails meet the M5 straps that cross them. The top adds rails and straps in its strips, M7 straps over the
lanes onto their M6 pins, and an M8 and M9 mesh with the block's supply pins on M9. Static IR drop is
limited to 3% of 0.63 V for each rail, shared as 1.0% (6.3 mV) in the lane, measured from its M6 pins, and
2.0% (12.6 mV) at the top, measured from the M9 pins to the lane pins and to every top cell, because the
two drops add. SRAM power is taken as 1.0 mW for each 128x64, 0.6 mW for each 64x64, 4.5 mW for each
256x256 and 3.0 mW for the 64x256, which gives 9.2 mW in each lane and 12.0 mW at the top.

Cells and scan wire
~~~~~~~~~~~~~~~~~~~

SLVT cells are at most 28% of the cells at each level, so they are at most 28% of the block. Chains are
stitched by location within each level, but scan wire is not held under 5% of routed signal wire. The
lanes' 464 chain ends run from the west pins along the south strip to the lanes' south pins, up to about
1 mm each for u_lane3, and the scan_en trees reach every scan flop. Run r34 measured 13.67% (lane 8.97%,
top 25.53%). Joining lane chains does not help, because the 400-flop limit leaves at least 219 chains
with lane flops, each with both ends at a west pin. Meeting the target needs test compression in each
lane with single-pass lane chains, which is an architecture change that has not been made.

Models and tests
----------------

The reassembly rules and the lane's trim, merge, drain and walker pipeline with its row states are
model-checked in Murphi before their RTL, at the smallest sizes at which segments collide, for data,
order and deadlock. The pipeline model also holds the result bus with its credits and buffer, at two
credits and two entries. The models and what they leave out are described in Panaro-SNI protocol models. The
rules they fixed are stated above where they apply: the pending close, the held open, the hold at the
window limit, the closing of a context by a second open, and the clearing of row states at allocation.
Each counterexample is a test.

The top-level testbench checks the block against a reference model and has the runs workload, latency,
reorder, walker, empty_records, contexts, backpressure, rules, registers, resets and bist. Panaro-SNI
design review names the run that covers each fault found in the plan. The README lists the runs that fail on the
current RTL.

An open for a handle that is still mapped first closes the earlier flow: the lane sends a close for the
old context, holds the open for one cycle, and then handles it as any other open. A trimmer entry for the
in-order queue (a no-context record, a direct close or an in-order beat) that meets a drain entry waits in
a holding register of the feed, so neither the input nor the flow falls back to the window. The register
empties only in a cycle in which the trimmer sends no entry, and the drain sends nothing while it is
full. A direct close may enter the register behind a held entry, but not beside a drain entry, so it
never goes ahead of drained bytes of its flow.

RTL freeze
----------

The RTL is frozen at commit a1c793f, the last change that the first full pass to GDS called for (the
drain's prefetch of the next context). From then on CI also runs the coverage script and its bad case,
and a change to rtl/ must give its reason from a report, a review or a failing test. The changes since
the freeze are listed below.

.. table:: RTL changes after the freeze

   ======= ========================================== ==================================================
   commit  change                                     reason
   ======= ========================================== ==================================================
   2d36299 Opens pass beside the in-order queue's     The workload run gave 998 beats per 1000 cycles
           port, direct closes may wait in the        (design review row 23). The feed's holding
           holding register, and the queue returns    register stayed full through bursts of in-order
           every credit in the next cycle.            beats, so the drain lost the port, and the queue
                                                      returned at most one credit a cycle.
   b10f453 A record header of length 0 is taken as    The empty_records run failed (design review row
           any other.                                 24). Every ClientHello with a record of length 0
                                                      ended as not a ClientHello (0x08), where Panaro-SNI
                                                      interface, Records, allows such records.
   1c6038c The name output gains a skid register      Timing reports: the top's sign-off of run r18 missed
           behind its output register, so that        setup by 7.3 ps from name_ready to the name store's
           name_ready no longer reaches the name      record count, and the top's layout flow of run r20
           store's read and queue logic.              by 36.9 ps on the same paths; the port's 445 ps
                                                      input budget left too little for the store's logic.
   57767c3 The skid register copies the output word   Timing report: the clock-tree stage of the next top
           whenever it is free.                       read -20 ps from name_ready to the 64 data enables
                                                      of the skid register.
   71f3531 The segment input's skid buffer loads      Timing report: the top's sign-off of run r23 missed
           whenever it is free and the input          the clock gating check from seg_valid to the skid
           register holds, and skid_full alone marks  buffer's gate enable by 0.7 ps in function mode at
           a held beat.                               the slow corner, after the port's 355 ps budget.
   ======= ========================================== ==================================================
