Panaro-SNI testbench checks on every lane and context
=====================================================

The top-level testbench (tb/panaro_sni_tb.sv) checks every record against the reference model
(tb/sni_ref_model.sv) and reads the counters where the run makes them exact. Its runs are named in
Panaro-SNI specification, Models and tests. Each lane is one partition that is placed four times, and the
lane's tables are indexed by context, so a fault can sit in one lane or one context alone. The sections
below send their stimulus to every lane, and to every context of a lane where it matters.

.. table:: Sections on every lane

   ============= =============================== ===========================================================
   run           section                         what is checked
   ============= =============================== ===========================================================
   walker        one-byte records                A ClientHello in 400 records of one byte gives its name,
                                                 on each lane (Panaro-SNI interface, Records, rule 1).
   walker        record header at every position A second record header at each of the 32 byte positions of
                                                 a beat, with a record that reaches past the beat and a third
                                                 header ahead of the name (Records, rule 1).
   walker        long names on every context     Names of 33 to 120 bytes on all contexts of each lane at
                                                 once, with no truncation allowed (Results and names).
   contexts      full windows on every context   All contexts of a lane hold bytes 32 to 999 of their flow,
                                                 then four held rows of each are sent again with one byte
                                                 changed. The 32 changed bytes of a lane cover every byte
                                                 position of a row, and CONFLICTS must count each segment
                                                 once (Interface, Reassembly).
   contexts      close during a drain            The close follows the gap filler by 0 to 15 idle cycles, so
                                                 it meets the drain of the held run. The record must hold
                                                 every contiguous byte (Interface, Close and timeout).
   contexts      open behind a late close        With every context held, a flow whose record has left is
                                                 closed, and an open that waits for its context follows
                                                 after 0 or 3 idle cycles. Its record must be whole
                                                 (Interface, Flows, and Where requests meet).
   resets        reset with names in progress    A core reset while every context of every lane holds part
                                                 of a name, then new flows on all contexts. Their records
                                                 must be exact (Interface, Resets).
   walker        skipped extension at every      An extension header at each of the 32 byte positions of a
                 position                        beat, first with a length of 40 to 232 bytes that has bit
                                                 4 clear, then with a length that puts the next header 16
                                                 or 24 bytes into the second beat on (Records, rule 3).
   walker        short records in short segments Records of one to four bytes sent in segments of 17 to 48
                                                 bytes, so that record headers meet short beats at every
                                                 position (Records, rule 1).
   walker        short extensions                Eighty extensions of 0 to 12 bytes ahead of the name, on
                                                 every lane (Records, rule 3).
   contexts      window laps                     Every context of every lane moves its window three times
                                                 its size, once by a drained run and twice by in-order
                                                 beats, and holds bytes at the far end of the window after
                                                 each move (Interface, Reassembly).
   registers     bytes below after a quiet spell Delivered bytes are sent again on every lane after 80
                                                 idle cycles, and BYTES_BELOW must count each of them
                                                 (Interface, Reassembly).
   empty_records records of length zero          Records of length 0 at the start of the handshake,
                                                 inside its header, inside the fixed part and two in a row
                                                 ahead of the name, on every lane (Records, rule 1).
   empty_records no handshake byte in a beat     First segments of 5, 7 and 32 bytes that end inside the
                                                 record headers ahead of the handshake, so that a beat
                                                 carries none of its bytes (Records, rule 1).
   walker        chain exits past the next beat  From each of the 32 entry positions of a beat, a second
                                                 skipped extension, and in other flows a second record, whose
                                                 next header lies 32 to 63 bytes into the following beat
                                                 (Records, rules 1 and 3).
   walker        header near a short beat's end  A record header at byte 14 of a last beat of 19 to 31
                                                 bytes, with a record of 0 to 8 bytes (Records, rule 1).
   walker        context switch on every beat    Six flows at a time on each lane, sent as one-beat segments
                                                 in random order with long records and extensions, and each
                                                 finished flow followed at once by an open (Records).
   backpressure  open behind a stopped walker    With the walker stopped by a stalled name_ready and every
                                                 other context holding a flow, a flow whose record has left
                                                 is closed and an open follows at once, for each context in
                                                 turn. The open must wait for the close (Interface, Flows).
   contexts      odd handles without a context   Every context of a lane is opened, then two opens with odd
                                                 handles find none free, and each must give a record with
                                                 status no context and its own handle (Interface, Flows).
   walker        chain through position 12       An extension chain enters a beat at each of positions 0
                                                 to 7, steps to position 12 and skips 32 to 63 bytes into
                                                 the next beat, on every entry of every lane (Records,
                                                 rule 3).
   backpressure  records back to back behind a   The other lanes' records fill the record queue, then every
                 stalled output                  context of a lane gets a hello whose last beat waits until
                                                 the others are sent. Their records are committed on
                                                 consecutive entries while the output runs slowly. The
                                                 hellos end in an extension that runs past the handshake,
                                                 have no extension block or are whole, and each status must
                                                 match (Records, rules 3 and 6).
   ============= =============================== ===========================================================

The conflict check waits 80 cycles after the held bytes before the changed copies arrive. The lane then
holds only a few rows, so that wait is long enough here, while Panaro-SNI interface, Reassembly gives the
quiet time that a lane with full windows needs.

.. table:: Sections at the ends of runs

   ============= =============================== ===========================================================
   run           section                         what is checked
   ============= =============================== ===========================================================
   walker        parse rules                     Exact streams for each parse rule of Records: body bytes
                                                 after the extensions, an empty server_name first, a later
                                                 record of type 23, lengths beyond the extensions, the
                                                 extension or the list, cut fields, and two flows left
                                                 open after an overrun, whose records must come within 40
                                                 cycles. Then 300 changed hellos judged by the reference
                                                 model, closed at once or 60 cycles later.
   walker        extensions length at a beat end An extensions length that ends one byte before the end
                                                 of a beat, at it, split by it or two bytes past it, ahead
                                                 of an empty list with or without four handshake bytes
                                                 after the hello, or of a server_name. The methods length
                                                 lies in the beat before, so the length is read from the
                                                 context table for two flows sent one beat each in turn and
                                                 forwarded for a third sent alone (Records, rules 3 and 6).
                                                 An empty list that ends a beat must give status 0x00 and
                                                 not an overrun.
   contexts      deadlock                        The schedule of two flows in one lane in which a close
                                                 waits behind a beat at the window limit, 24 copies moved
                                                 by 1 to 5 cycles, 24 random closes behind a waiting beat
                                                 and 8 random rounds. Each ends with a flow that must get
                                                 its record, and BEATS must match the model.
   reorder       interleaved in-order flows      Four in-order flows into one lane, a segment of each in
                                                 turn, hellos of 300 to 700 bytes, with seg_valid held high
                                                 for about 1,000 beats on each of four seeds. Each draw
                                                 must take 1000 beats per 1000 cycles.
   reorder       reordered flows at the bound    CONTEXTS / 2 reordered flows in flight into one lane,
                                                 hellos of 300 bytes to the window less 100, about 1,000
                                                 beats on each of four seeds. Each draw must take 1000
                                                 beats per 1000 cycles, and the worst gives
                                                 reorder_beats_per_kcycle.
   reorder       padded in-order flows           Four in-order flows into one lane, each segment taken from
                                                 a random flow, and a new flow opened as one closes. A flow
                                                 sends bytes 0 to 95 first and the rest in segments of 32
                                                 to 200 bytes. Each hello is one record with a 15-byte
                                                 session ID, suite 1301, method 0, a name of 4 to 31 bytes
                                                 and a padding extension (type 0x0015) of 200 to 600 zero
                                                 bytes. About 3,000 beats with seg_valid held high must be
                                                 taken at 1000 beats per 1000 cycles.
   latency       long names                      Names of 33, 64, 100 and 255 bytes placed first, between
                                                 paddings and last, one flow at a time. Each record header
                                                 must come within 20 cycles. Then names that end on the
                                                 hello's last byte behind a stopped output until the pool
                                                 runs out, and four in-order flows with names of 33 to 255
                                                 bytes in hellos of 4n + 300 to 4n + 500 bytes into one
                                                 lane, about 2,000 beats on each of four seeds, which must
                                                 be taken at 1000 beats per 1000 cycles.
   latency       fixed layouts                   One record with random bytes 00 to 1f, suite 1301, the
                                                 name example.com and no other extension, for every session
                                                 ID of 0 to 32 bytes and 1 to 3 compression methods (99
                                                 layouts of 72 to 106 bytes). Each flow is opened on a row
                                                 boundary and sent 12 cycles later as one segment, one beat
                                                 a cycle, on the lanes in turn and with no other traffic.
                                                 The record must have status found and the name, and its
                                                 header must be offered within 20 cycles of the edge that
                                                 takes the last beat. The layout with 15 bytes and one
                                                 method must equal the 87-byte hello held in hex.
   latency       drained partial row             On every lane, hellos of 144 and 160 bytes are held from
                                                 byte 32 and then get their first row, eight cycles apart
                                                 over the lanes. The record of the hello that ends in a
                                                 partial row must come no later after its first row than
                                                 that of the hello that ends on a row boundary (Panaro-SNI
                                                 specification, Drain). A third hello is held from byte 32
                                                 to 143 and gets its first row while ten beats of another
                                                 flow of its lane pass the trimmer. Its last beat, from
                                                 byte 144, follows at least 24 cycles later, and its record
                                                 header must be offered within 20 cycles (Drain).
   backpressure  case M7, result buffer full     With name_ready low, nine hellos of lanes 1 to 3 fill the
                                                 record queue, then lane 0 closes five flows with 40-byte
                                                 names, two of them ending their hellos inside the name.
                                                 A sixth flow sent one beat a segment must stop the segment
                                                 stream for 200 cycles while lane 0's RECORDS stays still.
                                                 After name_ready rises every record must match the
                                                 reference model, and lane 0's six records must leave in
                                                 commit order (Panaro-SNI protocol models, M7).
   contexts      case M8, record before reuse    Case M4 with a 20-byte name for the first flow and
                                                 another for the ninth, behind three records of lanes 1 to
                                                 3 with 100-byte names. While name_ready is low lane 0's
                                                 OPENS must rise by eight, not nine, and afterwards the
                                                 first record must carry its own name and leave ahead of
                                                 the ninth (Panaro-SNI protocol models, M8).
   contexts      case M9, beat behind the        Case M4 with the ninth flow's close right behind its open
                 waiting open                    and the last beat of the second hello between them, then
                                                 two beats and a close of each of six other flows. With
                                                 name_ready low the segment stream must stop for 100
                                                 cycles, while lane 0's OPENS has risen by eight and its
                                                 RECORDS by two. Afterwards the records must leave in
                                                 stream order, and UNKNOWN_DROPS and NO_CONTEXT must not
                                                 rise (Panaro-SNI protocol models, M9).
   contexts      case M10, close on the last     The table of M10 at gaps of 0 to 3 idle cycles, on four
                 entry                           flows sent back to back. Each record must hold the 64
                                                 bytes with S + 16 to S + 31 from the second copy, and
                                                 CONFLICTS must rise by four (protocol models, M10).
   contexts      case M11, in-order beats while  Four flows whose 544 bytes from S become contiguous at
                 a context closes                once and then close, each followed by eight in-order beats
                                                 of another flow of lane 0 whose name lies in them, at gaps
                                                 of 0 to 3. In a second part the eight in-order beats are
                                                 the flow's own, from S + 544 with its name ending in the
                                                 last, and its close follows them (protocol models, M11).
   contexts      cases M10 and M11 with          Four flows of M10 and two pairs of M11 with no close and
                 timeouts                        IDLE_TIMEOUT at 1. Any ending at a timeout between two
                                                 beats is accepted, and no counter is read after it.
   contexts      case M12, release in the cycle  Case M8 with all eight flows of lane 0 timing out, the
                 of the last event               first after its whole hello, before the ninth open
                                                 arrives. OPENS must rise by eight, not nine, while
                                                 name_ready is low, and the first record must carry its own
                                                 name and leave ahead of the ninth (protocol models, M12).
   reorder       close order                     On every lane two long held flows take the drain, then
                                                 the other contexts get their first row and close one
                                                 after another. Their records must leave in close order.
                                                 Eight rounds move the long flows over the contexts and
                                                 reverse the order (Panaro-SNI specification, Drain). The
                                                 first short flow to close waits in the drain's load
                                                 stage, so not every pair of contexts is compared.
   reorder       close order of every pair       On lane 0 a long held flow takes the drain's current
                                                 place and two flows with one held row its next and load
                                                 places, then the five other contexts get their first row
                                                 and close one after another. Their records must leave in
                                                 close order. Eight rounds move the three over the
                                                 contexts and reverse the order, so that every ordered
                                                 pair of the eight contexts waits for the drain's pick
                                                 together (Drain).
   reorder       close pair back to back         On lane 0 the three places are held as in the section
                                                 above, contexts 2 and 1 close in consecutive cycles, and
                                                 an open flow whose held rows end its hello waits beside
                                                 them. Its record must leave after both closing contexts'
                                                 records. The closes move over 5 to 9 idle cycles after
                                                 the first rows (Drain).
   reorder       short flows                     Flows of an open, one, two or four beats of 32 bytes from
                                                 the start of a realistic hello and a close, four in flight
                                                 into one lane. The beats of the four are sent in random
                                                 order, each flow's own in order, and a new flow opens as
                                                 one closes. With seg_valid held high, 256 beats after 64
                                                 of warm-up are measured on each of four seeds for each
                                                 length, and the records and counters must match. The
                                                 worst gives short_flow_beats_per_kcycle, and the run does
                                                 not fail on the rate.
   backpressure  record behind a name word       A lane 1 record without a name reaches the idle store as
                                                 lane 0's first name word does, with the last beat of its
                                                 hello placed before each of lane 0's first 12 beats in
                                                 turn. Three lane 1 records with short names follow each
                                                 time. Every record must match (Results and names).
   ============= =============================== ===========================================================

Cases M7 and M8
~~~~~~~~~~~~~~~

The ports cannot show what the two cases of Panaro-SNI protocol models state about the inside of the name
path. For M7 they cannot show that lane 0 stops with four transfers in its result buffer and none on its
result bus, so the section checks that the lane stops and loses nothing. Its walker commits no record for
100 cycles, the segment stream stops behind the lane, and every record that follows is exact and in
order. For M8 they cannot show which context the ninth flow is given. The section checks that no ninth
open takes a context while the first record waits, and that the first record's name is still whole when
it leaves.

M8 shows a reuse only while the first record's name is still in its context's own store word. A record
that arrives at an idle store has its first word read or taken from the bus at once, so a later write to
that word changes nothing at the port. The three records of the other lanes fill the store's word buffer
ahead of it, which keeps the first name in the store while its record waits in the record queue.

A probe in a copy of the RTL outside the repository watched the name path during both sections at seed 1.
In M7, lane 0's buffer held four transfers with a record at its head and the record queue full for 597
cycles, and no transfer arrived at a full buffer. One of the two records that could go ahead of its last
word did so. Lane 0 stopped after committing 4 of the five records, and the segment stream after 24 beats
of the sixth flow. In M8 the first record was taken into the record queue behind three others while the
word buffer was full, and its slot_free came only after name_ready rose.

Each section was seen to fail on a change made by hand in that copy, with every other section of its run
skipped so that the section ran from a quiet design. Seeds 1 to 6 were run, and the unchanged RTL passed
both sections on all six.

.. table:: Changes caught by cases M7 and M8

   ============================================= ======= ==================================================
   change made                                   case    what failed, seeds 1 to 6
   ============================================= ======= ==================================================
   the lane starts with five result credits for  M7      1 or 2 records whose name held another flow's
   a buffer of four (the model's                         word, because a transfer arrived at the full
   CREDIT_PER_ENTRY off)                                 buffer and overwrote the head record's entry
   a result buffer of three entries whose        M7      1 or 2 records, as above
   pointers wrap after entry 2, with four
   credits
   the lane sends without a credit               M7      the segment stream did not stop (all 40 beats
                                                         of the sixth flow taken), and records were lost
                                                         or wrong
   slot_free sent when the store takes the       M8      9 opens got a context while the first record
   record instead of when it leaves the record           waited, and the first record carried the ninth
   queue (the model's FREE_AFTER_LEAVE off)              flow's name
   ============================================= ======= ==================================================

In the whole twelve runs at seed 1 the three changes of M7 already fail the latency run and the first
section of the backpressure run, which stops at 20 failures before it reaches M7. The change of M8 fails
the latency and backpressure runs with wrong names, and the contexts run only in the case M8 section,
with the two failures of the table. Setting RESULT_ENTRIES of the name store to 3 alone is not a buffer of
three entries, because its pointers still count to four and the fourth entry is missing. That copy fails
eleven of the twelve runs, and M7 alone with 5 or 6 failures.

The sections stand at the ends of their runs, so the stimulus before them is unchanged. The backpressure
run grows from 18,329 to 20,224 core cycles and the contexts run from 105,298 to 107,033. With the
testbench built by Verilator as the sign-off bench builds it and three runs at a time on three shared
cores, all twelve runs pass at seed 1 and take 37.0 s of processor time, against 35.2 s before. The
backpressure and contexts runs each gained 0.5 s, and the rest is the spread between repeats.

Cases M9 to M12
~~~~~~~~~~~~~~~

Cases M9 to M12 of Panaro-SNI protocol models follow M8 at the end of the contexts run. Each section
starts when lane 0 holds no flow, and checks every record against the reference model and lane 0's
UNKNOWN_DROPS, NO_CONTEXT, CONFLICTS and OPENS as changes over the section. The ports cannot show
several of the states that the cases name, so the sections check these instead:

* M9. Which beat passes the waiting open cannot be seen. The last beat of the second hello completes that
  flow, so lane 0's RECORDS rising by two while OPENS has risen by only eight shows that it passed. The
  fill of the lane's input buffer cannot be seen either. seg_ready falls only once that buffer, the
  dispatch credits and lane 0's four segment records of the staging buffer are taken, so the six other
  flows send two one-beat segments and a close each behind the waiting close.
* M10. The rows that the window holds when the close arrives, and the entry that carries the close, cannot
  be seen. The record shows that every byte reached the walker before the close. To keep the run short
  the four gaps go out back to back on four contexts, rather than one flow at a time.
* M11. Whether the drain holds a closing context while a beat is judged at the trimmer cannot be seen or
  placed from the ports. The records show that no in-order byte was lost or delivered out of order.
* M10 and M11 with timeouts. With IDLE_TIMEOUT at 1 a flow times out at the first idle tick, so the time
  of each timeout against the drain is not under the testbench's control. The eight flows go out at
  once, every ending at a timeout between two beats is accepted, and these parts catch none of the
  changes below.
* M12. The cycle in which the context is freed and the context that the ninth flow gets cannot be seen.
  The section checks that no ninth open takes a context in the 100 cycles after it arrives, while the
  first record waits behind the three records of the other lanes, and that the first record leaves
  whole and ahead of the ninth.

Each section was seen to fail on a change made by hand in a copy of the RTL outside the repository, at
seed 1, in two ways: with the four sections alone from a quiet design (every other section of the contexts
run skipped) and in the whole contexts run.

.. table:: Changes caught by cases M9 to M12

   ============================================= ======= ==================================================
   change made                                   case    what failed with the four sections alone
   ============================================= ======= ==================================================
   a beat of the waiting open's handle passes    M9      the segment stream did not stop, lane 0
   the holding register (its handle compare              committed 8 records while the open waited, and
   off, the model's HOLD_WAITING_FLOW off)               the ninth flow's close was dropped as a beat of
                                                         an unknown handle, so its record was missing
   the close of a quiet closing context goes     M10     M10's records came without their names (status
   alone when the drain finds a complete head            40 for 41), and one did not come. M11's records
   row with an empty row after it, in place of           of the contiguous flows failed the same way
   that row's data entry (CLOSE_ON_LAST_ENTRY
   off)
   an in-order beat that the trimmer keeps from  M11     two records of M11's contiguous flows and one of
   the queue while the drain holds a closing             M10 came without their names
   context is not written to the window
   (DIVERT_TO_WINDOW off)
   a closed context is free once close_done has  M12     9 opens got a context while the first record
   arrived, without slot_free                            waited, in M12 and in M9. The first record of
   (FREE_ON_BOTH_EVENTS off)                             M12 still carried its own name
   ============================================= ======= ==================================================

In the whole contexts run the change of M9 fails the exhaustion section, and the run stops at 20
failures before it reaches M9. The change of M10 fails four records of earlier sections and then M10 and
M11 as in the table. The change of M11 fails the section of full windows on every context and stops there.
The change of M12 fails M8 with 9 opens and a first record that carries the ninth flow's name, and then M9
and M12 as in the table. Under that change M12 shows the early reuse only through OPENS. Its first record
kept its name, and the name path was not probed to find why, so M12 does not repeat the name check of M8.

The sections add 2,446 core cycles to the contexts run, which grows from 106,860 to 109,306, and the other
eleven runs are unchanged. With the four sections alone from a quiet design (in the copy with the M11
change) the run took 0.45 to 0.47 s of processor time for 2,542 core cycles. At the contexts run's own
rate of about 7,200 cycles a second the sections cost about 0.34 s. The twelve runs at seed 1, two at a
time on two cores of a shared machine, all pass and took 45.2 s of processor time, against 41.7 s for the
testbench before the sections. The contexts run took 14.8 s in both, and the rest of the difference is the
spread between repeats on that machine.

Figures and seeds
~~~~~~~~~~~~~~~~~

A run that prints a figure bounded by a sign-off goal prints it once, at its end, as the worst of the cases
it runs. The random sections behind these figures are drawn from four seeds (plusarg +section_seeds). Draw
0 goes on with the run's own random sequence, and draw k starts from the run's seed plus k. After the last
draw the sequence is set back to where draw 0 left it, so the sections that follow see the same stimulus
for any number of draws. The first section of the latency run, eight random hellos of 400 to 500 bytes
each sent as one segment, is drawn in the same way.

.. table:: Figures and the cases behind them

   =========================== ======== ============================================================ =========
   figure                      run      worst over                                                   goal
   =========================== ======== ============================================================ =========
   seg_beats_per_kcycle        workload the sustained workload, one draw of 12,000 beats             min 1000
   sni_latency_cycles          latency  32 random hellos, 8 closed flows, 48 long names and the 99   max 20
                                        fixed layouts
   long_name_beats_per_kcycle  latency  four draws of long names                                     min 1000
   inorder_beats_per_kcycle    reorder  four draws of interleaved in-order flows and the padded       min 1000
                                        in-order flows
   reorder_beats_per_kcycle    reorder  four draws of reordered flows at the bound                   min 1000
   short_flow_beats_per_kcycle reorder  four draws each of short flows of 3, 4 and 6 beats           min 1000
   =========================== ======== ============================================================ =========

Every latency case and every rate but that of short flows also fails the run when it misses its limit.
The rate of reordered flows at the bound was first judged by the sign-off goal alone, while the RTL did not
yet reach it, and the run now fails below 1000 as well.

The figure short_flow_beats_per_kcycle misses the bound of 1000 beats per 1000 cycles. A context stays
taken for some cycles after its close, so flows this short run out of contexts while seg_valid is held
high. In the reorder run at seeds 1 to 4 (commit 5abea53) the figure was 797 to 820, set by the 3-beat
flows, while the 4-beat flows gave 934 to 958 and the 6-beat flows 1000 over the section's window of 256
beats (a probe over 3,000 beats gave 990 to 993 for 6-beat flows). The RTL is not changed for it, so the
run prints the figure and does not fail on it, and the sign-off goal's miss is listed as pending. The section adds 5,922 core cycles to the reorder
run at seed 1, which grows from 49,909 to 55,831.

The sections below reach the limits that follow from the context count. Their sizes are derived from
CONTEXTS, so they hold at any allowed value, and the figures given are those of 8 contexts.

.. table:: Sections at the limits of the context count

   ============= =============================== ===========================================================
   run           section                         what is checked
   ============= =============================== ===========================================================
   reorder       beyond the window               A held beat covers the last row of the flow's share in
                                                 both banks (row 15 of 16) and runs 300 bytes past the
                                                 window of 1,024 bytes, which BYTES_BEYOND must count
                                                 (Interface, Reassembly).
   reorder       case M3                         An in-order beat at the window's end arrives while the
                                                 drain delivers the whole window (Panaro-SNI protocol
                                                 models, M3).
   contexts      window laps                     The ring of every context of every lane wraps three
                                                 times. The share of context 7 ends on row 127, the last
                                                 row of each bank.
   contexts      exhaustion                      Eight flows hold every context of a lane and a ninth open
                                                 gets a record with status no context (Interface, Flows).
   backpressure  name pool empty                 With name_ready low, whole flows with 253-byte names take
                                                 one flow after another from the 32 pool words. The fifth
                                                 takes the last four, and its record must carry the first
                                                 160 bytes of its name, marked truncated (Results and
                                                 names).
   ============= =============================== ===========================================================

Every section of this table passed at 8 contexts in the bench checks of both levels at commit 263b0a2
(``signoff run signoff/panaro_sni.toml --only lock,design,bench`` and the same for the lane).

Resets
------

Panaro-SNI interface, Resets, gives what each reset alone does and its minimum length, 64 core_clk cycles
for core_rst_n and 16 hclk cycles for hresetn. Every reset that the testbench applies has exactly that
length, except where one lands between clock edges in the transfer section below, where it is up to one
cycle longer. Throughout every run the testbench also checks that no port takes a transfer while the
logic behind it is in reset. seg_ready and name_valid must be low at every core_clk edge while core_rst_n
is low and at the first two edges after it rises. hreadyout must be low 50 ps after hresetn falls, at
every hclk edge while it is low, and at the first two edges after it rises. The resets run has these
sections, in this order.

The RTL's own assertions (two in the lane's feed, one in its context stage) judge a cycle only once the
lane has seen its reset. The lane's reset comes from a register of the top that can start released, so
from an all-ones start the lane runs unreset until the top's reset reaches it, and its state there is not
one that the assertions describe. The top's testbench built with unique initial values passes its
workload, resets and contexts runs from all ones and from random values with this guard (commit 22458c6).

.. table:: Sections of the resets run

   ============================== ============================================================================
   section                        stimulus and checks
   ============================== ============================================================================
   core reset in mid-traffic      A core reset 150 to 210 cycles after 16 flows were queued. During it, ID
                                  and SCRATCH answer with OKAY, a read and a write of core registers end
                                  with ERROR and CORE_STATE reads 0. Afterwards every record and counter must
                                  match the reference model and IDLE_TIMEOUT reads 0x400.
   reset with names in progress   A core reset while every context of every lane holds part of a name, then
                                  new flows on all contexts, whose records must be exact.
   first cycle after core reset   A flow is offered from the last cycle of the reset on, and SEG_BEATS is
                                  read in the first hclk cycle after it, which must end with ERROR or read
                                  at most 1. CORE_STATE must read 1 five hclk cycles after the reset.
   fabric reset in mid-traffic    A fabric reset with random bus inputs while 16 flows pass. A SCRATCH write
                                  in the first cycle after it must end with OKAY and read back, and the
                                  traffic's records and counters must be exact.
   both resets together           Both resets started together while 8 flows pass, then an ID read and six
                                  more flows.
   each cycle of a transfer       A read and a write of IDLE_TIMEOUT, with a core reset, a fabric reset or
                                  both landing at a random point of one chosen cycle, counted from the
                                  address phase. The core reset alone takes each of 32 core cycles, the
                                  others each of 14 hclk cycles, which is the 8 cycles of the access and
                                  the return to idle of its handshake. A read that ends with OKAY must
                                  return the old value, a transfer may end with ERROR only after a core
                                  reset, a write that ends with OKAY must land unless a core reset follows,
                                  and SCRATCH must read 0 after a fabric reset.
   minimum resets from a random   Six rounds, two each of the core reset alone, the fabric reset alone and
   state                          both, with the fabric reset starting 30 ns before to 50 ns after the core
                                  reset, so that either can end first. Each round writes random values to
                                  SCRATCH and IDLE_TIMEOUT, queues two to six flows, picks a random
                                  name_ready pattern and waits 0 to 400 cycles, and a read of a core
                                  register is under way when the resets land. A flow is offered from the
                                  last cycle of a core reset, and an ID read, a SCRATCH write or an
                                  IDLE_TIMEOUT read goes in the first hclk cycle after the later reset
                                  ends. SCRATCH must read 0 after a fabric reset and its own value after a
                                  core reset alone, IDLE_TIMEOUT 0x400 after a core reset and its own value
                                  after a fabric reset alone, and records and counters must be exact.
   request edge race              hresetn falls 300 ps and 1 ps before, at, 1 ps and 300 ps after, and at a
                                  random offset from each of the first four hclk edges of an IDLE_TIMEOUT
                                  write of 0x401 that follows a read of BIST_CYCLES. IDLE_TIMEOUT must read
                                  its old value or 0x401, and BIST_CTRL and BIST_STATUS must read 0.
   ============================== ============================================================================

In this simulation every flop sees the fabric reset on the same side of an edge, so the request edge race
cannot tell a load enable that holds the asynchronous reset from one that does not. The fabric_race test
of the infrastructure unit bench (tests/unit/infra) does: a second copy of the AHB slave sees the reset
one edge early, and at the race edge each held bit that differs between the copies takes one of the two
values at random. Before the held fields' enable left out the reset, 39 to 50 of 96 trials tore the
write and up to 7 started BIST, and none did after it. The unit bench's saturation test presets the lane
counters and steps them onto 0xFFFFFFFF and over it by 1 to 32, which the top-level testbench cannot do
because it may not preset a register inside the design.

.. list-table:: Reset cases of Panaro-SNI interface, Resets, and the runs that cover them
   :header-rows: 1
   :widths: 30 55 15

   * - case
     - run and section
     - result
   * - core reset alone in mid-traffic
     - resets: core reset in mid-traffic, reset with names in progress, minimum resets rounds 0 and 3;
       bist: the core reset that ends BIST mode
     - pass
   * - fabric reset alone in mid-traffic
     - resets: fabric reset in mid-traffic, minimum resets rounds 1 and 4
     - pass
   * - access in the first cycle after the core reset
     - resets: first cycle after core reset, minimum resets rounds 0 and 3
     - pass
   * - access in the first cycle after the fabric reset
     - resets: fabric reset in mid-traffic, minimum resets rounds 1 and 4
     - pass
   * - each reset at its minimum length alone
     - resets: all sections; the start-up of every run
     - pass
   * - both at their minimum lengths together
     - resets: both resets together, minimum resets rounds 2 and 5; the start-up of every run
     - pass
   * - from a random start state
     - resets: minimum resets rounds 0 to 5. The start-up of every run begins from the simulator's initial
       state, and sign-off's gate-level runs begin it from random states, which were not run for this
       table.
     - pass
   * - a reset in each cycle of a register transfer
     - resets: each cycle of a transfer
     - pass
   * - no port takes a transfer while its logic is in reset
     - every run: the seg_ready, name_valid and hreadyout checks above; resets: ERROR for core registers
       during a core reset
     - pass

The results are from the bench check of sign-off on the top at commit b7d1c54 (``signoff run
signoff/panaro_sni.toml --only bench``), in which all twelve runs passed, with 27.8 s of simulation for
the twelve (its figure rtl_simulation_s). The lane's bench check (``signoff run signoff/sni_lane.toml
--only bench``) on the same commit also passed all twelve, with 30.4 s of simulation. The resets run now lasts 27,172 core cycles, against 18,516 before
the rounds from a random state and the transfer section by cycles were added, and took 10.1 s of wall time
while two runs shared three loaded cores. The port checks were seen to
fail on copies of the RTL outside the repository: hreadyout left ungated by the fabric reset failed the
check while hresetn is low, and a reset synchronizer of one flop failed the checks at the second edge
after either reset rises.

Memory BIST
-----------

The bist run starts BIST in mid-traffic with no fault and expects every fail bit clear, and the second
bist run plants a fault in lane 2's window bank 1 macro 3 and expects fail bit 30 alone. Both print one
pass or fail line for each of the 43 macros. The per-macro fail path is shown outside the twelve runs by
the BIST sweep (``make check-bist-sweep``), which is described in Panaro-SNI BIST and scan, Fail path in
simulation. It ran 76 cases with the simulator: a clean run, a fault in each of the 43 macros, and 32
faults at the first and last address and data bit of each of the four macro types with each stuck value.
All 76 passed, so each of the 43 macros set its own fail bit and no other, and every run counted 5,138
cycles in BIST_CYCLES against the limit of 12,000. The cycle count is an estimate, because it rests on
the abstract SRAM models, and so does every result of the sweep. ``make check-bist-sweep-bad`` shows the
sweep failing on a wrong expected bit, a target that names no macro and a fault past the last address.

Mutants
-------

Sign-off judges mutants only when every run passes. On the RTL of commit a441da6, on which the trial
below was made, the workload run (998 beats per 1000 cycles) and the empty_records run failed. The mutant
figures therefore come from a trial of the sign-off mutant check on that RTL, with a copy of each level's
configuration and design file that leaves out the workload, reorder and empty_records runs. Both runs pass
on the current RTL, whose lane feed, trimmer, queue and record table have changed since, and the trial
was not repeated on it. The committed configuration was not changed, and the figures are not a sign-off
result. Each draw has its bar: 26 of 30 over all modules and 14 of 20 in control logic.

.. table:: Mutant trial, caught of drawn

   ========== ======= ======== ========
   level      draw    before   after
   ========== ======= ======== ========
   sni_lane   all     23 of 30 25 of 30
   sni_lane   control 18 of 20 19 of 20
   panaro_sni all     24 of 30 26 of 30
   panaro_sni control 17 of 20 17 of 20
   ========== ======= ======== ========

The numbers are sign-off's own for its draw at each level, and both trials drew the same mutants. A lane
mutant of the top's draw sits in one lane instance alone, while a mutant of the lane's draw is in all four
lanes, and a mutant inside a loop over contexts changes one context alone. Lane mutants 2 and 92 and top
mutant 4 are now caught in the contexts run, which gained the window laps section, lane mutant 13 in the
registers run, and top mutant 19 in the walker run. The new sections also move the random stimulus of the
sections after them, so a catch is not proof of which section made it. The lane stays one mutant under
its bar of 26.

Lane survivors made by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last whole sign-off run (r16) caught 24 of the lane's 30 mutants. Its six survivors are answered by the
sections no handshake byte in a beat, chain exits past the next beat, header near a short beat's end,
context switch on every beat and open behind a stopped walker. Each survivor was made by hand in a copy of
the RTL outside the repository, with the change selected by a plusarg so that one Verilator build served
all of them. Where the survivor's description leaves a bit, entry or context open, every candidate was
made. Each variant was run first in the run that holds its new section, and a variant that passed there
was run in all twelve runs. The table gives the run that failed. With no mutant selected every run
passed, and the unmodified RTL passed the bench check of sign-off at both levels (lock, design and bench
only), with 1000 beats per 1000 cycles, a latency of 20 cycles and 21.6 s (sni_lane) and 20.6 s
(panaro_sni) of simulation for the twelve runs. The sign-off mutant check itself was not run on this
bench, so the draw's own verdicts are still to come.

.. table:: Lane survivors of run r16 made by hand

   ===== ======================================= =========================== ======= ===========================
   draw  place                                   variants made               caught  first failing run
   ===== ======================================= =========================== ======= ===========================
   27    rtl/sni_lane_walk_parse.sv:175          1                           1       empty_records, status 08
                                                                                     for 01
   11    rtl/sni_lane_walk_exit.sv:34            32 entries in each of the   64      walker
                                                 exit tables of u_parse and
                                                 u_strip
   22    u_walker.u_parse.pending_table          4 address bits and the data 10      walker, status 11 or 15
                                                 bit of each of the three                for 01 or 05
                                                 write ports
   23    u_walker.u_strip.pending_table          as for 22                   12      walker, status 08 or 15
                                                                                     for 01 or 05, and resets
   96    rtl/sni_lane_ctx.sv:287                 one for each context        8       backpressure, status 40
                                                                                     for 01
   5     rtl/sni_lane_walk_table.sv:59           1                           0
   ===== ======================================= =========================== ======= ===========================

The lane's whole sign-off of run r19, on that bench, caught 25 of the 30 drawn mutants (83.3%, bar 85%),
and proved 2 more equivalent. Its survivors are 5, 11, 22 and 23 from the table above, and 10
(rtl/sni_lane_feed.sv:129, bit 0 of u_feed.iq_handle stuck at 0), which r16 caught. 27 and 96 are caught.
Every variant of 22 and 23 on the resolve and entry write ports is caught in the walker run. Of those on
the open's write port, only the inverted data bit of u_strip (walker run) and its address bit 0 (resets
run, status 08 for 05) are caught.

Lane survivors of run r19
~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-made copies of 11, 22 and 23 above were caught, but they were not the draw's own variants, which
the descriptions of r19 pin down further. The net half_moved[101] of mutant 11 is byte 12 of u_parse's exit
table, and entry 12 looks up no later position, so the net is bit 5 of the moved value of position 12 as
pin B of the lookup of an entry of 0 to 7 whose chain reaches position 12. The description does not say
which of those eight entries, so all eight were made. Mutant 23 gives a constant address of three bits,
and the only write ports of pending_table with a constant address are the eight of the reset, one for
each context. Mutant 22 names no pin, as for every one-bit pin, so it is the constant data of a reset, open
or resolve port. Each variant was made by hand in a copy of the RTL outside the repository and selected by
a plusarg, and run in all twelve runs from random initial values, as in sign-off's mutant check.

.. table:: Lane survivors of run r19 made by hand

   ===== ============================================= ======== ======= ===============================
   draw  change made                                   variants caught  failing run
   ===== ============================================= ======== ======= ===============================
   10    bit 0 of the queue handle held at 0           1        1       contexts, no record for two
                                                                        refused handles
   11    bit 5 of position 12's moved value held at 0  8        8       walker, status 10 for 01
         in the lookup of entry 0 to 7 (u_parse)
   5     bit 4 of step 18 held at 0 in the end         1        0
         compare of u_strip's record table
   22    data of a u_parse write port set: each reset  18       1       resolve port: workload, walker,
         port, the open and the resolve port, and                       contexts, resets and bist
         address bit 0 of each reset port
   23    bit 2 of the address of each reset port of    8        0
         u_strip inverted
   ===== ============================================= ======== ======= ===============================

The record of a refused flow takes its handle from the queue entry that the feed writes and from nowhere
else, so mutant 10 shows only on a refused open with an odd handle, which earlier runs sent only by chance. The
contexts run now ends with the section refused odd handles, in which every context of each lane is opened
and two further opens with odd handles are refused. Mutant 11 shows only when a chain enters a beat at
position 0 to 7, steps to position 12 and leaves the beat from there, with its next header 32 to 63 bytes
into the following beat. The cleared bit then moves that header 32 bytes back. The walker run now ends with
the section chain through position 12, which sends this chain from each of the eight entry positions on
each of the four lanes, with a third skipped extension of 48 to 79 bytes at position 12. Both sections stand
at the end of their runs, so the stimulus before them, and every catch that it made, is unchanged. With no
mutant selected all twelve runs pass. Mutants 5, 22 and 23 are not expected to change any port (see
Weaknesses).

Both catches hold for a mutant in one lane alone, as the top's draw places it: variants of 10 and of each
entry of 11 in each of u_lane0 to u_lane3 were made by hand, and all 36 are caught in the contexts and
walker runs.

The sign-off mutant check of the lane, run alone on the bench of commit adfa1bd (sixteen flows in the
position 12 section) and again on the bench of commit 7b1be49 (32 flows), caught 27 of the 30 drawn
mutants (90%, bar 85%) and 20 of the 20 in control logic (bar 70%) both times, and proved 2 and 1 more
equivalent, as in r19. Mutant 10 fails in the contexts run and 11 in the walker run. The survivors are
5, 22 and 23. The check's own equivalence try of the survivors was killed (signal 9) in the first run
while the machine was short of memory, and ran in the second without proving them. Its item for the
pending list failed in both, because the list still held the lane's mutant score, and that row has
since been removed.

The lane's mutant check on the bench of commit 263b0a2, after the BIST sweep and resets work was merged
and with the sizes of the reorder, contexts and backpressure runs derived from the window, again caught
27 of 30 (90%) and 20 of 20 in control logic, proved 2 more equivalent (1 in control logic), and left
5, 22 and 23.

Lane survivors of run r27
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's mutant check in the whole sign-off run r27 met both bars and left two survivors, 4 of the draw
over all modules and 108 of the control draw.

Mutant 108 holds the load enable of s9_check_landing in the walker's parse stage at 1, so while the name
unit holds name_ready low the last stage keeps its own entry but takes the landing flag of the entry
behind it. A record committed on that entry then gets the wrong overrun bit. A hello whose last extension
runs past the handshake loses the bit when the entry behind has no landing check, and a hello without an
extension block gains it when a whole hello follows. This needs the walker to stop with such a commit in
its last stage, and so two records committed on consecutive entries while the lane's record queue is
full. The backpressure run stalled only whole hellos, whose commits land, and the walker run's malformed
hellos met no stall. The section records back to back behind a stalled output now provides the case on
every lane.

Mutant 4 is mutant 5 of runs r16 and r19, which Weaknesses explains. The proof given there was repeated on
the RTL of commit 7ca6390 and holds: the mask of the chain's last header changes only where the chain's
exit is neither mark, and without that condition the proof finds a change (a beat of 19 bytes with the
chain starting at position 18). A probe in a copy of the RTL saw the mask change on 123 entries of the
walker run, every one with an ordinary exit, so the mutant is reached and changes nothing that is read.
No test was added for it.

Each mutant was made by hand in a copy of the RTL outside the repository and run in all twelve runs with
the simulator, and 108 also in the backpressure run with each lane alone. The copy of 108 in every lane
was run again in all twelve runs with the testbench built by Verilator, as the sign-off bench builds it,
and so were lanes 0 and 3 alone in the backpressure run. With no mutant every run passes, and the twelve
runs take 28.1 s of processor time in the Verilator build. The backpressure run lasts 17,978 cycles there.

.. table:: Lane survivors of run r27 made by hand

   ===== ============================================= ============== ================================
   draw  change made                                   caught         failing run
   ===== ============================================= ============== ================================
   108   s9_check_landing loads in every cycle, in     yes            backpressure, 8 records (status
         every lane                                                   10 for 00 and 01 for 11), for
                                                                      seeds 1 to 5 and three random
                                                                      initial states
   108   the same in lane 0, 1, 2 or 3 alone           yes            backpressure, 1, 3, 3 and 1
                                                                      records
   4     bit 4 of position 18's step cleared in the    no             none of the twelve
         end compare of u_strip's record table
   ===== ============================================= ============== ================================

Top survivors of the landing checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check of the landing checks, on the RTL and bench of commit 134f1eb, left seven survivors:
1, 6 and 16 of the draw over all modules and 93, 97, 107 and 109 of the control draw. A lane mutant of this
draw sits in the one lane instance that its description names. Where the description leaves a choice, the
check's mutated netlist was read to settle it. Mutant 107 changes the step of offset2 on a drain wrap for
context 5 alone, and mutant 16 the mask compare of byte 3 alone.

Each mutant was made by hand in a copy of the RTL outside the repository, selected by a plusarg and a lane
number, and the testbench was built once by Verilator with the sign-off bench's options. All twelve runs
were run for each mutant with every register starting at ones, as in the mutant check, and with the lane
feed's assertion switched off in the copy, because it fires on that state before the first reset and the
check's netlist does not carry it. With no mutant selected all twelve runs pass, from zeros, from ones and
from random initial values.

.. table:: Top survivors of the landing checks made by hand

   ===== ============================================= ============== ================================
   draw  change made                                   caught         failing run
   ===== ============================================= ============== ================================
   93    the close chase of u_strip never taken, in    yes            latency, a closed flow's record
         u_lane2                                                      21 cycles after its last data
                                                                      beat (limit 20)
   97    s5_session_bad loads while the skid register  yes            walker, 2 records (status 10
         is full instead of while s5 accepts, in                      for 01)
         u_lane0
   109   s8 takes its entry while an entry goes round  yes            walker, 7 records (status 00
         again, in u_lane0                                            for 01)
   93,   the same in lane 0, 1, 2 or 3 alone           yes            93: latency, 1 record in each;
   97,                                                                97: walker, 2, 21, 10 and 7;
   109                                                                109: walker, 7, 6, 7 and 6
   6     bit 0 of port_address set on its hold path    no             none, proved equivalent
   16    bit 0 of length cleared in the mask compare   no             none, proved equivalent
         of byte 3
   1     bit 0 of the phase written back set for an    no             none, equivalent (see below)
         entry that is no data of a live flow, in
         u_lane0
   107   the drain's lap step takes 18 from offset2    no             none, equivalent (see below)
         of context 5, in u_lane3
   ===== ============================================= ============== ================================

Mutant 93 changes timing alone. A close that follows its flow's last data entry into the record-header
stage leaves with that entry (Panaro-SNI specification, Lane), and without the chase it takes an entry of
its own one cycle later. The record of a flow closed before its ClientHello ends is committed with the
close, so the cycle shows at the name port. The latency run has a section of closed flows. On
every lane, ClientHellos without a name are cut after their fixed part or within their first 40 bytes,
the close follows in the next cycle, and the record header must be offered within 20 cycles of the edge
that takes the last data beat, as for a ClientHello that ends. The design gives 20 cycles after the fixed
part, where the queue holds a cycle of backlog, and 19 before it. The mutant gives 21 after the fixed part.

With mutant 97 the session ID check's flag is loaded only in cycles in which s5 stalls, so the flag of the
chunk that waits out a stall is kept for the chunks after it until the next stall. A missed overrun
changes nothing, because the reference walk of a 250-byte session ID overruns later as well. A kept flag
marks the next flows' beats as overruns. The walker run now ends with six flows at a time in one-beat
segments, a third of them with that session ID overrun, and with twelve trials on every lane in which the
overrun's session beat follows another flow's methods-field beat, or the beat before or after it, by one
to four entries, with a third flow's beats behind it.

With mutant 109 the entry in s8 takes its step while the entry ahead goes round again through s9 after a
name entry of another type. Its result is written to the name tables, and when it comes back from the
skid register it starts from its own result. The walker run now ends with pairs of identical ClientHellos
whose name list starts with an entry of another type, sent a beat of each in turn on every lane, so that
the beat behind the one holding that entry starts the other flow's list.

The new sections stand at the end of their runs, so the stimulus before them is unchanged. The latency run
grows from 1,015 to 1,855 core cycles and the walker run from 16,107 to 16,869, and the twelve runs take
25.1 s of processor time in the Verilator build of the copy, three at a time.

Mutants 6 and 16 were proved equivalent at module level, each against a copy of its module with the
change, by induction over the module's registers (the equiv_make, equiv_simple -seq 2 and equiv_induct
-seq 2 passes of Yosys). For mutant 6 the mutated register was renamed in the copy so that the proof
could not pair it with the original, and the clock gates of both copies were held open. All 3,740 points of
sni_name_store and all 366 of sni_name_out were proven. The same proofs fail on a bad input: with the bit
set on the load path of port_address 1 point stays unproven, and with the change in the compare of every
byte the 32 mask bits of the even bytes stay unproven.

Mutants 1 and 107 are equivalent by the arguments in the next table, which are read from the RTL and backed
by probes in the hand-made copy over the twelve runs, not by a formal proof. The probe for 1 kept the phase
that the mutant would write beside the real one and compared the two wherever an entry in s6 read its
phase. The mutant's write differed 13 times in the contexts run (5 times in lane 0) and no read saw a
difference. The probe for 107 reported every half beat whose row came from offset2 and was kept. In the
reorder run 66 half beats of lane 1 took their row from offset2, none of them kept, and in the other runs
none did.

The sign-off mutant check was then run on this bench at both levels, each alone (``signoff run
signoff/panaro_sni.toml --only mutants -j 2`` and the same for signoff/sni_lane.toml, on three shared
cores). It needs no layout files. At the top it caught 27 of the 30 drawn mutants (90%, bar 85%) and 19 of
the 20 in control logic (95%, bar 70%, against 16 of 20 in the landing checks). Its own netlist mutants 93,
97 and 109 fail in the latency and walker runs as the hand-made copies did, and the survivors are 1, 6, 16
and 107. It took 40.8 minutes, and the machine kept at least 19 GB available. At the lane it caught 29 of 30
(96.7%, mutant 13 by a bist run that hung), proved mutant 20 equivalent and caught 20 of 20 in control
logic, in 24.8 minutes. The lane's survivor is 4, as before. The top's check did not try its survivors for differences
that no output uses, because its design is too large for that.

While mutant 97 was analysed, the design was seen to stop with status 10 on any session ID longer than 32
bytes (rtl/sni_lane_walk_parse.sv:181). A trial outside the bench sent ClientHellos whose session IDs of 33,
40 and 64 bytes fit their body, and the design gave status 10 where the reference model gave status 01 with
the name. TLS limits the session ID to 32 bytes, and Panaro-SNI interface, Records, did not state the limit.
Rules 3 and 6 there now state it, the reference model stops with an overrun on a longer session ID, and the
walker run ends with a section that sends session IDs of 32, 33, 40 and 64 bytes. The RTL is unchanged.

Survivors of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's control draw of the release run, which places each mutant in all four lanes, left 90, 95, 97
and 102. The top's control draw left 90 and 101, each in one cell (i, j) of the close-order matrix of
u_lane0, and the description does not say which cell. The same top draw's 93 (the name store's head
bypass) and 96 (one bit of the matrix in the pick of the oldest closing context) are caught. 93 was shown
by hand to fail the section record behind a name word at the end of the backpressure run, and which run
caught 96 was not read.

Each survivor was made by hand in a copy of the RTL outside the repository and selected by a plusarg, the
top's two in each of the 56 cells with i and j different and in u_lane0 alone. The testbench was built by
Verilator with the sign-off bench's options. On the bench of commit 5b5ec8a the four lane mutants pass all
twelve runs at seed 1. Two sections were then added at the ends of runs, and the table gives what they
catch.

.. table:: Survivors of the release run made by hand

   ====== ============================================= ============== ================================
   draw   change made                                   caught         failing run
   ====== ============================================= ============== ================================
   95     the drain never lands on the row it read      yes            latency, drained partial row,
          ahead (deliver_span held at 1 in                             30 cycles against 28 on every
          !deliver_span), in every lane                                lane
   102    the trimmer's row compare in ahead_blocked    yes            latency, drained partial row,
          inverted, in every lane                                      27 cycles (limit 20) on lanes
                                                                       0 to 2, none within the wait on
                                                                       lane 3
   90     is_data held at 1 in u_trim.in_order, in      no             none, equivalent (see below)
          every lane
   97     the closed-state test held at 1 in            no             none, equivalent (see below)
          u_ctx.free, in every lane
   90     the set condition of one cell of older        56 of 56       reorder, close order of every
   (top)  inverted, each cell in u_lane0                               pair, lane 0 stops and the
                                                                       section's records are missing
   101    the clear condition of one cell of older      56 of 56       reorder, as for 90
   (top)  held at 0, each cell in u_lane0
   90     the clear condition of cell (1, 2) of older   yes            reorder, close pair back to
   (top)  inverted, in u_lane0                                         back, the open flow's record
                                                                       ahead of both closing contexts
                                                                       at 8 idle cycles, seeds 1 to 10
   ====== ============================================= ============== ================================

Mutant 95 leaves the valid word that the drain reads ahead unused, so the head enters a partial row with a
read of its own and a cycle of wait, and the row leaves two cycles later than Panaro-SNI specification,
Drain, allows, where the last partial row of a flow costs no read cycles. Nothing else changes, so only
the time shows at the ports. The section drained partial row compares a hello that ends 16 bytes into its
fifth row with one that ends at the end of that row, both held from byte 32, and the first must give its
record no later after its first row than the second. The design gives 28 cycles for both.

Mutant 102 marks the row read ahead as touched whenever a beat of another context is judged at the
trimmer, and no longer when a beat of the same row is (the merge's write in the next cycle still marks it,
and the drain does not deliver a row that the merge writes). A touched row is not set to empty after its
run is delivered, so the flow's next in-order beat goes through the window and the drain instead of
straight to the in-order queue. In the section that beat's record comes 19 cycles after it in the design
and 27 with the mutant, against the limit of 20.

With the top's 90 or 101 in cell (i, j), context i counts as closed before j even when j closed first.
While both wait for the drain's pick, neither is then the oldest, so the drain picks no closing context and
lane 0 stops. The close order section reaches a pair only when the drain's current, next and load places
are held by other contexts, which its first closing context never is. The section close order of every
pair holds the three places with a long flow and two flows of one held row, so that the five closing
contexts behind them are compared, and its eight rounds give every ordered pair. The description of 90
names the clear condition's text in the statement of the set. The term closed_now[j] && !closed_now[i] is
both the set of cell (i, j) and the clear of cell (j, i), so the change was also made in both uses at
once, and the section catches that in all 56 cells too.

The top's mutant check on the bench of commit 36981af still reported 90, and the netlist that it simulated
has the change in cell (1, 2) of u_lane0 alone, with the clear condition inverted. The cell is then cleared
in every cycle in which neither context closes and kept in a cycle in which context 1 closes alone. It
differs from the design only in the cycle after context 1 closes right behind context 2, when both cells
of the pair are set. If both contexts wait for the drain's pick in that cycle, neither is the oldest, and
the drain picks an open context with work, or none. The section close pair back to back, at the end of the
reorder run, builds that case on lane 0. A long flow and two flows of one held row hold the drain's
current, next and load places, contexts 2 and 1 close in consecutive cycles, and an open flow (context 5)
whose held rows end its ClientHello waits beside them. The drain picks closing contexts first
(Panaro-SNI specification, Drain), so the open flow's record must leave after both of theirs. The closes
are sent 5 to 9 idle cycles after the first rows. A probe in the hand-made copy showed that the long flow
then leaves its place 5 to 1 cycles after context 2's close reaches the context table, the same at seeds
1 to 4, and 2 cycles after it at 8 idle cycles, where the mutant's drain picks the open flow. Closes sent
later than 9 idle cycles reach the table after the place frees, and the open flow is then rightly drained
first.

The section does not check the order of the two closing contexts. A close reaches the close-order matrix
only in the cycle after it arrives, so in the cycle of its close a context counts as older than every
context that closed before it. At 9 idle cycles the pick falls in the cycle of context 1's close, and the
design drains context 1 first, so its record leaves a cycle ahead of context 2's (probe on the design at
seed 1). This differs from the oldest close first of Panaro-SNI specification, Drain, and no run checks it.

The top's whole run of run r38, on the bench with this section, reports 19 of 20 in its control draw, with
90 caught and 105 the survivor.

The reorder run was run with the new section at seeds 1 to 10, built by Verilator from the repository's
RTL. It passes at each seed, with both line-rate figures at 1000 beats per 1000 cycles, and in the
hand-made copy with the mutant it fails at each seed, in the new section alone. The run grows from 49,282
to 49,909 core cycles at seed 1, about 0.1 s at its rate of about 5,800 cycles a second. On one core of a
shared machine the run at seed 1 took 8.55, 8.16 and 9.29 s before the section and 8.53, 8.43 and 8.83 s
with it, a difference within the spread between repeats.

Mutants 90 and 97 of the lane draw are equivalent by the arguments in the table below, read from the RTL
and backed by probes in the hand-made copy over the twelve runs at seed 1, not by a formal proof. For 90 the
probe counted 8,781 entries that are not data judged at the trimmer, over the four lanes, none of them with
a length, and the mutated condition never differed from the design's. For 97 it found no cycle in which an
open or closing context had done_seen set or its close_done arriving, and the mutated free never differed.

Each section was also run alone, with every other section of its run skipped, in the hand-made copy: on the
design both pass, and each mutant of the table fails there as in the whole run. Alone, both sections also
pass on the design at seeds 2 to 5, and 95 and 102 fail on every lane at each of them. The reorder run of
commit 5b5ec8a, run for every cell, misses 14 cells of each of the top's two, (i, 0) with i from 1 to 7 and
(i, 7) with i from 0 to 6. Of the four cells tried in the whole new reorder run, (0, 1) and (7, 0) of 90 and
(3, 4) and (5, 2) of 101, the three that the close order section reaches fail there first, and (7, 0) fails
in the new section. The new sections stand at the end of their runs, so the stimulus before them is
unchanged. The latency run grows from 25,399 to 25,728 core cycles and the reorder run from 48,543 to
49,282, 1,068 cycles in all, which is about 0.16 s of processor time at the two runs' own rates of about
5,900 and 6,900 cycles a second. The twelve runs at seed 1 all pass, and took 46.7 s of processor time, two
at a time on a shared machine, against 47.6 s for the bench of commit 5b5ec8a in the same conditions, a
difference within the spread between repeats.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - place
     - mutation
     - why no port differs
   * - rtl/sni_name_out.sv:69 before commit 1c6038c (top draw, 17), and line 80 (top draw of the landing
       checks, 16)
     - bit 0 of length held at 0 in the mask compare of byte 3
     - The netlist shows the compare 3 >= length[2:0]. For an odd byte index k, k >= n and k >= n with bit 0
       cleared agree for every n from 0 to 7, so the mask of the last name word never changes.
   * - rtl/sni_name_store.sv:523, now line 812 (top draw, 5, and 6 of the landing checks and of run r37)
     - bit 0 of port_address held at 1 on its hold path
     - The store address takes port_address only while port_busy is high, and port_busy is the registered
       copy of the condition that loads port_address. The held value therefore never reaches the macro.
   * - rtl/sni_lane_walk_parse.sv:661, now line 728 (top draw of the landing checks and of run r37, 1,
       u_lane0)
     - bit 0 of phase_now held at 1 where phase_next keeps the phase of an entry that is no data of a live
       flow
     - The mux input is the phase written back for a close or timeout entry (a no-context entry writes
       nothing) and for a flow that is done, whose phase 5 already has bit 0 set. So the saved phase changes
       only on the close or timeout of a flow whose walk has not ended. That entry is its flow's last, and
       the context is freed only after it has left s9, so the next open writes PH_FIXED to the table before
       any entry reads it, and the forwarded phase cannot reach the new flow's first entry either.
   * - rtl/sni_lane_drain.sv:445 (top draw of run r37, 2)
     - read_valid held at 1 in the valid-map read enable of the drain's bank
     - Every reader of a valid-map word uses it in the cycle after its own read (the merge, the drain's
       partial row and its read-ahead). The held enable adds a read only in a cycle with no other read of
       that bank, and when the trimmer reads, the address stays the trimmer's, so no reader sees a
       different word.
   * - rtl/sni_lane_walk_parse.sv:595 (top control draw of run r37, 105)
     - the bit of view_now that check_step tests taken as bit 0 instead of bit 1
     - check_step is stored only on the compression methods step, whose position is then at most 34, so the
       position after the field is at most 290. In 19-bit arithmetic a field that ends exactly at the
       handshake's end then also leaves no room for the extensions length, so both bits agree wherever
       the step is taken.
   * - rtl/sni_lane_ctx.sv:321 (top control draw of the landing checks, 107, u_lane3, context 5)
     - offset2 stepped by 18 instead of R = 16 when the drain wraps the head
     - offset2 places a row whose index k lies 2R to 3R - 1 above the lap's base. The head's index stays
       within R - 1 of the base, because the lap steps by R as the head passes it one row at a time, and
       the trimmer keeps a byte only below the head's row plus 2R rows, or one row more when the head moves
       in the judged cycle. A kept byte therefore lies below the base plus 2R, and offset2 places only bytes
       below the head or beyond the window, which are dropped.
   * - rtl/sni_lane_trim.sv:355 (lane control draw of the release run, 90, every lane)
     - is_data held at 1 in the in-order condition of u_trim (judge && is_data)
     - The condition also needs a kept byte, and no byte is kept from an entry of length 0. Only data beats
       reach the trimmer with a length: the segment input drops every open or close beat whose length is
       not 0 (Panaro-SNI interface, Segment stream, rule 2), the context stage passes that length on with
       the open, close and no-context entries it makes from them, and timeouts do not pass the trimmer. So
       the condition stays 0 for every entry that is not data.
   * - rtl/sni_lane_ctx.sv:127 (lane control draw of the release run, 97, every lane)
     - the test for the closed state held at 1 in the release term of u_ctx.free
     - The term would also free an open or closing context that has its close_done and slot_free. done_seen
       is cleared when the context is allocated and set only by close_done, which the walker reports for
       the close or timeout entry of a context (never for a no-context entry). That entry is sent only as
       the context moves from closing to closed, so close_done never meets an open or closing context,
       and for a free or closed context the term is unchanged.

Weaknesses
~~~~~~~~~~

No run shows these survivors yet. Each entry gives what a test needs, or why no port is expected to show
the mutant.

- The clear condition of older inverted in a cell of u_lane0 other than (1, 2). The section close pair back
  to back reaches cell (1, 2) alone, and close order of every pair closes contexts back to back only in
  the order of their indices, so by reading the two sections most other cells are not reached. No run
  tried them. A test needs every ordered pair to close back to back as the two oldest closing contexts,
  with the pick falling in the cycle after the second close and an open context with work waiting.
- A change in one cell of the close-order matrix of u_lane1, u_lane2 or u_lane3. The close order of every
  pair runs on lane 0 alone, to keep it to about 740 cycles. In lane 0 the close order section without it
  misses 14 cells of each of the top's 90 and 101, and it treats the lanes alike, so the same cells are
  expected to escape in the other lanes, which was not run. A test needs the same section on those lanes,
  at about 740 cycles each.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - place
     - mutation
     - what a test needs
   * - rtl/sni_lane_walk_table.sv:59 (lane draw, 5, and 4 in run r27)
     - bit 4 of the step of byte 18 cleared in the end compare of the record table
     - None is expected to exist. Position 18 of the record table is byte 14 of the beat, because the table
       counts four bytes carried from the beat before. The mutant clears the end flag of position 18 only in
       a last beat of 19 to 31 bytes, when the header there is the last of its chain and its next header
       lies at a position of 23 to 31. The end flag feeds only the mask of a chain's last header, which is
       read only when the chain ends on a bad content type or on a skip past the table, and both end on a
       mark with bit 7 set, which the mutated compare still sees. A SAT proof over the record, exit and
       member tables, for every window, every count up to 32 and every start below the count, shows that
       the mask changes only where the chain's exit is neither mark. The same proof without that condition
       finds a change (a beat of 21 bytes). That the pipeline carries the three tables of one entry together
       is read from the RTL, not proved.
   * - u_walker.u_parse.pending_table and u_walker.u_strip.pending_table (lane draw, 22 and 23)
     - a reset port's address bit inverted or its data set, and in u_parse the open's data set
     - None is expected to exist. A context that a reset leaves with a stale or set skip flag is opened
       before any entry of its flow reaches the walker, and the open clears the flag. An open of u_parse
       that sets the flag is undone by the methods step, which clears it before the extensions. A probe in
       the hand-made copy, which reported any entry that used a context's flag before that context's first
       open after a reset, stayed silent in all twelve runs, and reported such entries in the walker and
       resets runs when it was made to ignore the opens. The address bits of the open port were also tried
       earlier: a trial section of 60 opens, from three beats before to six beats after the beat that saves
       a skip, caught none of them and was not kept.
   * - rtl/sni_lane_walk_strip.sv:377 (top draw, 2, u_lane1)
     - bit 4 of the length of the last record header in a beat held at 1
     - A record header at the mutated byte position with a long record whose length has bit 4 clear. A
       trial pass of the record header section with records of 160 bytes or more at every position did not
       catch it on a repeat of the mutant's run, so the position or the condition is not yet understood.
   * - rtl/sni_name_store.sv:293 (top control draw, 104)
     - the context's own grant inverted as the condition of clearing its truncation flag
     - A name cut for lack of pool words on that lane and context, followed on the same context by a record
       without a name word, or by another context's record before its own.

Equivalence
-----------

The lane's netlists are proved equal to its RTL in two steps that meet at the synthesis netlist: the RTL
against the synthesis netlist, and the synthesis netlist against the placed or final netlist, register by
register. On run r24 both steps are decided equal for the placed and the final netlist. The first step
treats unknown values of the RTL as don't-care, because 40 table reads in the RTL can pass the end of
their table (an index of 4 bits into a table of 10 entries, for example) and the netlist returns some
word there. The proof says nothing about states that reach such a read, and whether any state reaches one
has not been checked. Synthesis removes 370 register bits that nothing reads, which have no counterpart in
the netlist.
