Panaro-SNI design review
========================

The plan was reviewed against the requirements before design work. The table keeps each fault that was
shown with a failing case, the change made to the plan and the test that covers it. Runs are those of the top-level testbench, except r01 to r05, which are the recorded
synthesis and layout runs. The message model and the pipeline model are the
Murphi models of Panaro-SNI protocol models.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 512-byte ClientHello in one segment has a beat with seven header steps, so at two steps a cycle
       the walker needs seven extra cycles, the latency reaches 24 cycles and the lane takes 783 beats in
       1000 cycles. A 10 KB ClientHello of empty extensions throttles the whole block.
     - serious
     - The walker takes one beat a cycle for any number of extension headers, with at most one extra
       cycle for each ClientHello, absorbed by the in-order queue (four entries in the plan, IQ_DEPTH of
       seven in the RTL). In-order bytes no longer pass through the window.
     - workload (seg_beats_per_kcycle of 1000), walker (dense empty extensions at line rate into one
       lane), latency
   * - 2
     - With first segments resent after the rest, the merge, the bypass check and the drain need 1.25
       valid-map reads a cycle in each bank.
     - serious
     - Row states in flops. The trimmer and the drain decide from them, and the valid maps are read only
       by the merge for rows that are not empty and by the drain for a partial row that ends a run.
     - pipeline model, reorder (line-rate unaligned reordering into one lane, checking data and
       seg_ready)
   * - 3
     - Next expected byte 1000, window holding 1016 to 1047. A beat of 1000 to 1031 went straight to the
       walker, which took 1016 to 1031 from the second copy, unseen and uncounted.
     - serious
     - A beat bypasses the window only when every row it covers is empty.
     - reorder (a differing gap-filling beat, expecting the first copy and one conflict)
   * - 4
     - Flow A times out holding 0x1100 to 0x111F in row 52 of bank 0. Flow B opens in the same context
       at 0x5000, its byte 0x5100 maps to row 52, and A's bytes win and reach B's walker. A window ending
       at the next expected byte plus 1 KB also reaches the head row's earlier lap.
     - serious
     - Allocation clears the context's row states, and the valid bits of an empty row are never used.
       Each beat carries its context's allocation number and a stale beat is dropped. The window is
       counted from a row start.
     - contexts (timeouts of flows with held bytes, then reuse), reorder (a three-segment ClientHello cut
       at 536 bytes, out of order), message model
   * - 5
     - Two lanes send a name word in the same cycle to the single-ported name store. One word is lost and
       the name is marked truncated while most words are free. Buffering instead lets a record overtake
       its last name word.
     - serious
     - Each result bus carries name words and records in order. A lane sends a transfer only with one of
       four credits, and the store keeps up to four of each lane's transfers until it grants them. The plan gave the output read the port once in four cycles. The RTL gives it to the
       output's read-ahead into a two-word buffer first, whenever the buffer has room, and to the lanes
       round robin in the other cycles.
     - workload (no truncation), backpressure (names on two lanes in the same cycle)
   * - 6
     - Eight flows that stop after sending 253-byte names hold all 64 name words until they time out, and
       every other name is truncated.
     - serious
     - Names are packed per context in the lane. Each context owns one word and is not reopened until its
       record has left, and longer names take words from a pool of 64 - 4 x CONTEXTS. Long names can be
       truncated while name_ready is stalled.
     - backpressure (long names held back by a stalled output, every name of up to 32 bytes whole and
       each truncation flagged)
   * - 7
     - With synchronous resets on the crossing's held fields, a fabric reset 2 ns after a request lets
       the
       core write reset values, and a core reset clears the held read data so the master sees OKAY with
       zero instead of ERROR.
     - serious
     - The held address, write data, direction and read data have no reset. A requested write completes
       on the core side, and a transfer waiting at a core reset ends with ERROR.
     - resets (each reset in each cycle of a transfer that crosses to the core)
   * - 8
     - Dropping a whole segment on a rule break in its last beat means holding every segment to its end,
       15 cycles of latency, and a 280-beat segment never fits a 128-beat ring.
     - moderate
     - Beats cut through. A rule break drops the offending beat and the rest of its segment.
     - rules (breaks inside data segments, a 280-beat segment)
   * - 9
     - A one-beat out-of-order segment and its identical retransmission back to back read the held data
       on the edge of the first write, or found the read port taken by the drain, and counted a false
       conflict.
     - moderate
     - The held data is read one cycle after the valid word, only on overlap, ahead of the drain.
     - reorder (identical and differing retransmissions of held segments)
   * - 10
     - With 12 contexts, sequence 0xFFFFFFC0 maps to row 3 and the next row, 0x00000000, to row 0 instead
       of row 4.
     - moderate
     - Each context owns floor(128 / CONTEXTS) rows a bank through a ring pointer, and sequence numbers
       compare in serial-number arithmetic.
     - reorder (across the sequence wrap), message model
   * - 11
     - BIST started under traffic sends queued records with March patterns as names.
     - moderate
     - A BIST start holds seg_ready low, lets the output finish at a record boundary and abandons open
       flows. Only a core reset leaves BIST.
     - bist (started in mid-traffic)
   * - 12
     - The height is set by the 84 um staging banks, the 136 um lanes and the 46.8 um name store, about
       278 um, so the width must be about 445 um, while four lanes and three channels span 304 to 376 um.
       The rest cannot go between lanes.
     - moderate
     - A full-height west column holds the AHB slave, register file, BIST control, test logic, clock
       muxes and reset synchronizers, and the outline is derived from the first placement.
     - the first placement's run record (outline, aspect ratio, channel widths)

Later review
------------

These faults were found after the plan's review, in the models, the benches and the first synthesis and
layout runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - The trimmer reads the row states of a beat's rows before the merge of the previous beat has set
       them, finds them empty and sends the beat straight to the walker ahead of the held bytes.
     - serious
     - Rows of beats in flight between the trimmer and the merge count as not empty.
     - reorder (a beat in the shadow of the previous merge), pipeline model
   * - 14
     - A close frees the context while the flow's last data is still in the lane, and the data then
       reaches the walker for a context that is closed or reused.
     - serious
     - Close is a pending flag. It enters the in-order queue after all contiguous window data, and the
       context is free only after the close has passed the walker and the record has left.
     - contexts (close right behind the last data beat, in order and after a gap), message model
   * - 15
     - When the drain is behind, contiguous data beyond the window counted from the head row is dropped
       at the window limit.
     - serious
     - The limit counts from the row of the first missing byte, and a beat that reaches rows still
       holding
       undrained data is held, not dropped.
     - reorder (contiguous data behind a long drain is not dropped), message model
   * - 16
     - A new flow gets "no context" because a finished flow's record has not yet left.
     - moderate
     - The open is held while any context is closing or waits only for its record. "No context" is given
       only when every context belongs to an unfinished flow.
     - contexts (a new open while a finished flow's record waits to leave), message model
   * - 17
     - ClientHellos fragmented into many TLS records cost the walker one cycle for each record boundary
       and exceed its bound on extra cycles, so the lane stalls.
     - moderate
     - Record headers are removed in a pipelined stage ahead of the walker, which takes one beat a cycle
       for any number of boundaries.
     - workload (fragmented ClientHellos steered to one lane), walker (fragmented ClientHellos back to
       back into one lane at full rate)
   * - 18
     - A transfer started in the first hclk cycle after hresetn rose completed with OKAY while the reset
       synchronizer still held the AHB slave in reset, and the access was lost.
     - serious
     - hreadyout is held low while the fabric side is in reset, so the transfer waits until the slave is
       out of reset and is then served.
     - resets (an access in the first cycle after each reset)
   * - 19
     - The reset synchronizer's test bypass, a mux left to synthesis, was mapped to an OA222 with a
       consensus term. Case analysis on test_mode could not cut the raw reset pin, which reached every
       flop in func mode and failed name_valid by 18.8 ps.
     - serious
     - The bypass and the clock muxes are an inverter and an AO22 kit cell, so that case analysis on
       test_mode cuts the other arc.
     - found by the first top placement, run r04
   * - 20
     - A close arriving right behind the in-order beat that fills a gap was entered into the in-order
       queue ahead of the delivery of the held run behind the gap, so flows ended early and their records
       missed bytes.
     - serious
     - The drain keeps a pending flag for each context, set by a merge write or by a bypass into a row
       that is not empty and cleared only by an empty head row or a finished run. A close enters the queue
       only when the flag is clear and no beat of the context is in flight.
     - workload, reorder
   * - 21
     - The walker's first design found chains of headers in a beat by pointer doubling. The lane came to
       119,241 cells, most of them in the walker and the name unit, and missed 889 ps by 744 ps at
       synthesis.
     - serious
     - Exit tables composed by quarters, halves and the whole beat, and registered stalls with skid
       registers in place of the global stall. The lane is 102,126 cells and still about four times its
       planned size, which is listed as open.
     - runs r01 and r05
   * - 22
     - Line-rate unaligned reordering into one lane stalled the input for 16 cycles, because an open
       waited while four contexts were closing. The drain took two cycles to choose and load each
       context, visited a context for every merge write even when its head row was empty, and left a
       partial row that it had fully delivered in the partial state, so the flow's later in-order beats
       went to the window and needed the drain too. A bypass also set no work flag, so a held row that
       the next expected byte had reached by bypass waited for the close.
     - serious
     - The next context is chosen and loaded while the current one delivers and is dropped there when
       its head row is empty. A partial row whose held bytes are all delivered becomes empty, and a bypass
       sets the context's work flag.
     - reorder, and the lane unit case bypass_onto_held
   * - 23
     - The workload run measured 998 beats per 1000 cycles (15 stall cycles). In its one-lane phase a
       drain entry met a trimmer entry, which then stayed in the feed's holding register behind every
       following in-order beat. While the register was full the trimmer refused its direct closes and
       the drain sent nothing, except once a flow when a refused close left the port free. Closes of
       in-order flows waited for the drain, all eight contexts were closing, and an open waited 21
       cycles. The queue also returned at most one credit a cycle, so a merged close or an open left
       credits owed for as long as the walker took an entry every cycle.
     - serious
     - An open passes the feed beside the entry port and takes no entry or credit, so each open beat
       gives the drain the port. A direct close may wait in the holding register, but not beside a drain
       entry. The queue returns every removed entry's credit in the next cycle.
     - workload, and the lane unit case drain_under_stream (a held flow finishing behind 40 back-to-back
       in-order flows into one lane, which stalled the input for 14 cycles on the earlier RTL)
   * - 24
     - In the empty_records run every ClientHello whose stream held a TLS record of length 0 ended with
       status 0x08 (not a ClientHello) instead of its name. The record header table marked a header of
       length 0 as bad, as it does a wrong content type, so the record stage stopped the flow. The walker
       unit model had the same rule, so the unit cases passed.
     - serious
     - The record header table checks the content type alone, and a header of length 0 steps to the next
       header five bytes on.
     - empty_records, and the walker unit cases empty_s10_c8, empty_s11_c12 and empty_rate_c8 (runs of up
       to seven records of length 0 that start at every byte of an entry and cross entries, which failed
       on the earlier RTL)
   * - 25
     - The top's sign-off of run r18 missed setup by 7.3 ps from name_ready to the name store's record
       count, and the layout flow of run r20 by 36.9 ps on the same paths. name_ready passed through the
       output's load condition into the store's read, queue and count logic. The port's budget is 445 ps
       from the mean clock arrival, and the name store's registers are clocked about 100 ps before that
       mean at the slow corner.
     - serious (timing)
     - A skid register behind the name output's register. The output register moves on whenever the skid
       register is empty, and the skid register copies its word whenever it is free, so name_ready
       reaches only the skid register's valid flag and the record-done flag. The port's rules are
       unchanged, and no cycle is added while name_ready is high.
     - the bench check's runs with name_ready patterns (stalls held, no gaps inside records), the top unit
       case top_backpressure, and the top's sign-off slack check (run r22)
   * - 26
     - The lane holds four times the planned cells, so at the planned 136 um height the row of four lanes
       made the die 1,149 x 333 um, an aspect ratio of 3.45 against about 1.6.
     - moderate
     - The lane's height is derived from the top's outline (882 rows, 239.22 um) and its width from 53%
       utilization in the rows around the macros.
     - the floorplan check at both levels (run r24: 698.9 x 436.3 um, 1.60)
   * - 27
     - In shift mode the output ports' hold budget counts from the scan clock's mean arrival. The flow and
       sign-off take it over the top's own registers, flat timing over the lanes' registers too, whose
       deeper trees put it 30 ps later, so hrdata read +8.9 ps in the flow and -21.5 ps in flat timing.
     - moderate (timing)
     - The shift stage gives every output port a 45 ps hold margin with delay buffers ahead of its port
       buffer.
     - the project's flat timing check in shift mode at the fast corner (run r24)
   * - 28
     - The specification gives one beat a cycle for reordered traffic and counts an open held for a
       context among the stalls, but does not say for how many flows in flight the rate holds. A context
       stays held after its close for the drain of its held run, the close's 10 cycles through the queue
       producer, record-header removal and the walker, and its record's departure. With 8 contexts, five
       reordered flows of 512 bytes whose first rows and closes arrive back to back (cycles 0 to 9, each
       first row in front of 15 held rows) are followed by five opens in cycles 10 to 14. With no other
       context held, three opens take the free contexts, and the fourth, at cycle 13, waits until the
       first closing context is free, no earlier than cycle 26. With 6 contexts the reorder run's four
       flows stalled the input for 33 cycles (run r25).
     - moderate
     - None in the design, since CONTEXTS stays 8. The specification (Contexts) states the bound: a
       lane takes reordered flows at one beat a cycle while at most CONTEXTS / 2 are in flight (four at 8,
       three at 6), because all of them can close within one release time and as many new flows can open
       behind them (Sizing review).
     - reorder (line-rate reordering keeps four flows in flight, the bound at 8). No run puts more than
       CONTEXTS / 2 reordered flows into one lane.
   * - 29
     - The top's tree is balanced to the lanes by the drivers of the lane pins (Panaro-SNI specification,
       Tree balance). Lane 3's driver climbed three tree levels and stayed beside the lane, so a 388 um
       wire hung behind one BUFx6f, and the slew at the first delay stage read 360.4 ps at the slow corner
       and 329.2 ps at the fast against the Liberty limit of 320 ps (flat timing of run r30's hand-off
       views). The wire also split lane 3's gap between the corners (-18.2 ps slow, +8.4 ps fast).
     - serious
     - A climbed branch gets repeaters every 80 um from the tree buffer that feeds it.
     - the top's electrical check in sign-off, and the balance report of the ECO against flat timing
   * - 30
     - The lane's mean insertion delay that the top balances against came from the lane's view session
       with the constraints' driver on the clock port. Against flat timing with the top's real drivers it
       was 3.9 to 6.4 ps too late at the slow corner and 1.6 to 2.6 ps at the fast, so the ECO's report
       gave flat timing's reference as 1.4 ps before the top's mean where flat timing read 7.2 ps (r30).
       That shift comes off every output's setup at the slow corner, whose ECO margin is 5 ps.
     - moderate
     - Each view session writes the lane's mean at seven clock slews, and the top reads it at the slew of
       each lane pin.
     - flat timing's reference against the ECO's balance report (run r31)
   * - 31
     - The derivation gave 7,374 top registers and 4 x 21,867 lane registers in the flat mean, and about
       1,250 registers on the boundary lines. Flat timing counts 7,262 and 4 x 21,877 sinks, with the
       memories' clock pins, and the lines carry 627 registers a lane.
     - low
     - The specification gives the counts that the tools take.
     - none (documentation)
   * - 32
     - The log gave the levels climbed and the delay stages of each pass as totals, and the typical corner
       is not balanced, while its lane figure was built.
     - low
     - The log counts the stages and repeaters in the netlist. The specification states that the typical
       corner rests on flat timing. Each corner's view rule writes its figure with its view.
     - flat timing at the typical corner
   * - 33
     - A closing context whose head row is empty waits in the drain's evaluate phase until it is quiet, while
       its close beat waits in the lookup register behind another flow's beat, which waits at the trimmer
       for the drain to deliver that flow's run. The lane stops for good (BEATS 104 of 105).
     - serious
     - The drain releases such a context as it does in a run, and picks it again later. Every other wait
       behind the trimmer was read and needs no change.
     - contexts (deadlock section: the schedule, 24 moved schedules, 24 closes behind a wait)
   * - 34
     - With four in-order flows interleaved by segment the walker falls more than the queue's depth behind,
       an in-order beat without a queue credit goes to the window, and its flow's close then waits for the
       drain, which gets the queue port only in cycles the trimmer leaves free (996.8 beats per 1000 cycles).
     - medium
     - An in-order beat waits at the trimmer for a queue entry, and IQ_DEPTH is seven.
     - reorder (interleaved in-order section, 1000)
   * - 35
     - A lane offers a name word only when the grant of the last has returned, three to four cycles, so
       names of 33 to 255 bytes stall the walker (841 beats per 1000 cycles) and come 22 to 42 cycles after
       the segment end.
     - serious
     - Four credits for each lane and a buffer of four transfers for each lane in the name store. A record
       whose last fragment fills a word and spills past it in the final beat goes ahead of its last word.
       The name store's buffers take the top to about 11,100 flops and 30 chains.
     - latency (name rate section: 20 cycles, 1000 beats per 1000 cycles)
   * - 36
     - The fabric side's held request fields load under an enable that holds the synchronized hresetn,
       which falls asynchronously, so a reset at the request edge can tear a write (0x044 with data bit 0
       starts BIST).
     - serious
     - The enable is made of flops alone.
     - infrastructure unit bench (fabric_race); resets (request edge race, at the ports only)
   * - 37
     - The walker required the extensions to end at the body's end, took a server_name of length 0, kept
       found and truncated on a record that is not a ClientHello, and checked an extension's length only at
       the ClientHello's end.
     - serious
     - Each context keeps the end of its extensions. Every overrunning or cut length commits at once, and a
       record with bit 3 or bit 7 carries no other bit.
     - walker (parse rules section, with 300 changed hellos against the reference model)
   * - 38
     - One net from the core reset synchronizer reaches about 11,000 top flops and the lanes' pins. On the
       top with the name store's buffers it took 870 ps at the slow corner and failed setup by 490 ps.
     - serious
     - Each unit and each lane's pin take the reset from a register of their own, so every unit leaves
       reset one edge after the synchronizer. seg_ready and name_valid stay gated by the synchronizer.
     - every run (the reset sequence of each), resets; the top's flow timing (run r35)

   * - 39
     - The reorder run's section at the bound (four reordered flows in flight into one lane, 8 contexts)
       took 972 beats per 1000 cycles. Most of a flow's bytes become contiguous only at its last segment,
       so the drain delivers about 13 rows after each close. It was busy in nearly every cycle that the
       trimmer's in-order beats left free, because a partial row cost two cycles of valid-word read and
       a close took a queue entry and a walker cycle of its own. Closes that came close together therefore
       waited behind one another and behind the in-order beats of open flows, a context was freed about 60
       cycles after its close, and an open that found none free stopped the lane.
     - serious
     - The drain takes closing contexts first, in close order, and the close leaves on the last data
       entry. The valid word of a partial row is read ahead while complete rows are delivered. While a
       closing context is drained, in-order beats of open flows go through the window. Two queue credits
       stay with the trimmer. An open that finds no free context waits in a holding register while the
       beats of other flows pass it, and a closed context can be taken in the cycle its last release
       event arrives.
     - reorder (reordered at the bound, 1000 on seeds 1 to 10), contexts, workload, and the lane unit
       cases held_open (beats of another flow pass a waiting open, which fails on a lane whose waiting
       open stops the stream), line_rate_reorder and drain_behind

   * - 40
     - In-order flows of three beats (an open, one data beat and a close), four in flight into one lane
       with seg_valid held high, take about 800 beats per 1000 cycles, and flows of four beats about 930.
       A context stays taken about 19 cycles after its close (12 to close_done, 6 more to slot_free), so
       such flows close faster than contexts are released and an open waits for a free one.
     - serious
     - Not fixed. More contexts do not mend it, since the bound on flows in flight is half of them, so
       the hold after a close must become shorter than a short flow's span. Three per-context resources
       hold the context after its close: the walker's tables, which an open clears beside the in-order
       queue, the name unit's partial word and counts, and the name store's owned word of the lane and
       context, freed only when the record leaves name_data. The context table can free a context once
       its close has entered the in-order queue only if the walker applies an open in the queue's order,
       after the earlier flow's entries have left its stages, the name unit keeps a record's last partial
       word with the record, and a word of a reused context waits for the slot_free of the flow before
       it. That changes the context table, the walker and the name unit, and needs both levels laid out
       and signed off again.
     - reorder (short flows, short_flow_beats_per_kcycle against a goal of 1000, listed as pending)

Every run of the testbench passes in the sign-off command's bench check, at the lane in its release run
of run r38 and at the top in its whole run of run r38, which fails on other checks (README, Status). Row 40
stays open.

Sizing review
-------------

CONTEXTS may be set from 6 to 12 and is 8. Run r25 synthesized the lane at 6, 8 and 12 contexts (95,346,
99,097 and 106,584 cells, 644 registers a context). With 6, the reorder run's line-rate section, which
keeps four reordered flows in flight into one lane, stalled the input for 33 cycles, so CONTEXTS stays 8.
The cases below were worked through the window, allocation and name pool rules of the Panaro-SNI
specification at both values, with the lane and name store RTL read where the specification leaves a
detail open. Only the line rate gives a fault (row 28). The runs named are those of this testbench, which
is built with 8 contexts.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 8 22

   * - case
     - 6 contexts
     - 8 contexts
     - result
     - covered by
   * - last row of a share, written by an unaligned beat
     - Context 5 owns rows 105 to 125. An open at 0x00001020 gives a lap of 64 and offsets 41, 20 and
       255, and the window ends at 0x1560. The beat 0x1530 to 0x154F writes bank 1 row 125 (step 20) and
       bank 0 row 105 (step 21, place 0 of the next lap) in one cycle. Row 105 shares valid word 52 with
       row 104 of context 4, and the valid map's write mask takes only its own half.
     - Context 7 owns rows 112 to 127. An open at 0x1020 gives offsets 48, 32 and 16. The beat 0x13F0
       to 0x140F writes bank 1 row 127 (step 15) and bank 0 row 112 (step 16). With R even, no valid
       word holds rows of two contexts.
     - no fault
     - contexts, full windows on every context (a beat across offset 992 when bit 5 of the open is
       set). At 6 no section writes place 20 and the next lap's place 0 in one beat.
   * - spare rows 126 and 127
     - The trimmer forms steps of 0 to 2R (42), since the head is less than R rows past the lap, one row
       of head advance can be in flight and the window is R rows of each bank. A spare row needs a step
       of 3R (63). Allocation clears rows 0 to 125 only.
     - none
     - no fault
     - by construction, no run
   * - ring wrap and 8-bit lap
     - When the drain passes bank 1 row 125, the head moves to 0x1540 (k = 85, 21 rows past the lap),
       the lap becomes 85 and the offsets 20, 255 and 234. The next window ends at 0x1A80, and its last
       rows (k = 105, step 20) are row 125 of each bank. An open at 0xFFFFFF90 gives a lap of 254 and
       offset 107, and byte 0x00000010 (k = 0) has step 2 and row 107, as the 32-bit difference gives.
     - The lap steps by 16. Steps stay at most 32, and bits 13:6 wrap with the 32-bit sequence number
       because 2^32 is a multiple of 2^14.
     - no fault
     - contexts, window laps (three window lengths on every context), reorder, sequence wrap
   * - every context busy
     - With six flows open, a seventh open gets a no-context record through the in-order queue. With
       five open and one closing, the open waits in the holding register while other flows' beats pass. Once
       close_done and slot_free have reached the closing context, the open takes it, clears its 21 rows
       in each bank and steps its allocation number.
     - The same with eight flows and 16 rows.
     - no fault, the stall is row 28
     - contexts (exhaustion, open while a record waits, open behind a late close, case M4)
   * - name pool empty
     - Words 0 to 23 (6 l + c) are owned and 24 to 63 form a pool of 40. With name_ready low, five
       names of 253 bytes take 35 pool words and a sixth takes 5. Its seventh word finds the pool empty,
       and its record gives 192 bytes, truncated and counted in NAMES_TRUNCATED. A name of up to 32
       bytes travels in its record into the context's own word, which is not reused before the record
       has left.
     - Words 0 to 31 are owned and 32 to 63 form a pool of 32. Four long names take 28 pool words, the
       fifth takes 4 and gives 160 bytes, truncated.
     - no fault
     - backpressure (16 names of 253 bytes and 8 of up to 32 bytes behind a stalled output, a cut name
       accepted only flagged and at a multiple of 32 bytes)
   * - line rate with N reordered flows in one lane
     - At most 3 flows.
     - At most 4 flows.
     - fault, row 28
     - reorder (line-rate reordering, 4 flows)

The line-rate bound follows from the context's lifetime. A context is held from its open until
close_done and slot_free have both reached it. After the close reaches the trimmer, that takes the drain
of the held run at one row a cycle, 10 cycles through the queue producer, record-header removal and the
walker, and the record's departure if the record has not already left. A flow that lasts longer than
this release time was open at its start, so at any open at most N flows are open, the new one included,
and at most N more are being released. N flows in flight therefore need at most 2N contexts. They need
exactly that when all N close within a few cycles and N new flows open behind them, which the case of
row 28 shows. The reorder run's section sits at the bound with 8 contexts and beyond it with 6, where an
open can find three flows open and three being released.
