Protocol models
===============

The reassembly protocol of the lane is checked by two Murphi models before
its RTL is final. ``model/messages.m`` describes the units as processes that
exchange messages: beats into the lane, the holding register of an open that
waits for a context, entries of the in-order queue, the close_done pulse,
records and the slot_free pulse. Every unit handles one message at a time, and
a message that its receiver does not expect in its current state is an error.
``model/pipeline.m`` describes the same lane cycle by cycle, with the lookup
and its holding register, trim, two merge stages, two drain stages with the
close order and the valid word read ahead, the context table, the row-state
flops, the window macros with their read latency, the in-order queue with its
credits and the open port beside it, the walker, and the result bus with its
credits into the name store's result buffer.

``make model`` builds and runs both models at the sizes below with the
verifier generator rumur (Debian package ``rumur``, installed by the target if
it is missing). Each verifier is compiled with ``cc -O2 -mcx16``, runs with 4
threads (``model_threads``) and is stopped after 5 minutes, which counts as a
failure. The target fails on any error. It is not part of CI.

Result bus
----------

In the pipeline model the walker may send a name word with any data entry of a
flow whose record it has not committed, and it gives each record that it
commits one of four names: none found, the last word carried by the record,
every word sent before the record, or the record sent ahead of its last word.
A record is sent ahead only from a data entry, and its last word is queued
right behind it. The name unit is one queue of two transfers, and the walker
stalls while the queue holds any transfer.

The lane sends the transfer at the head of that queue into its result register
in a cycle in which it holds a credit or a grant pulse arrives, and it sends
it in the same cycle as the walker makes it when the queue was empty. In the
next cycle the store writes it into the lane's result buffer. The store may
grant the head of the buffer in any cycle, except a record while its record
queue is full. The grant passes the store's grant register and the lane's
input register before its credit can be spent. The store then checks each
transfer as it takes it, keeps the stored word count of each context, and
expects the lane's next transfer after a record sent ahead to be that record's
last word. A queued record can leave the store only once its last word has
arrived.

Properties
----------

Both models check the properties in the first table. The pipeline model also
checks those of the result bus in the second.

========== ====================================================================
property   check
========== ====================================================================
ownership  every byte the walker receives was written by the flow that owns
           the context, no entry of a flow reaches the walker after that
           flow's close or before its open, and no beat of a flow passes the
           lookup while the flow's open waits for a context
data       every delivered byte equals the first copy of that byte the
           trimmer kept, and an in-order beat is never cut at the window limit
order      the walker receives each flow's bytes in sequence order with no
           gap, and a close or timeout reaches it only after every contiguous
           byte that the lane kept for the flow
records    every opened flow gives exactly one record, the top takes each
           record once, and a no-context record is issued only while every
           context holds an open flow
deadlock   the lane can always return to idle with every record out
========== ====================================================================

========== ====================================================================
property   check
========== ====================================================================
buffer     a transfer never arrives at a full result buffer, and an entry
           that the store grants in the same cycle still counts as taken
credits    the lane's credits, the transfer in its result register, the
           entries of the result buffer and the grants in the two registers
           back to the lane always add up to the lane's credit count
names      the store takes the name words of a context in index order and all
           of one flow, a record finds before it exactly the words of its
           name that it neither carries nor is followed by, and a record sent
           ahead is directly followed by its last word
reuse      a context is allocated, and the store takes a transfer of a new
           flow for it, only when no record of the context is in the lane's
           name unit, on the bus, in the result buffer or in the record queue
========== ====================================================================

Order is checked per context, because the queue, the register and the buffer
keep the lane's transfers in order by construction.

The first copy of a byte is the copy of the first beat, in stream order, whose
trim kept that byte. The models record it when the trimmer decides, so a later
copy that overwrites it or bypasses it is caught. Valid bits and data of a row
whose state is empty are left undefined in both models, so any use of them
stops the verifier with a read of an undefined value. This checks the rule
that such bits are never used and keeps the state count down.

Deadlock is checked as a state from which no rule leads to another state. In
the pipeline model a stalled lane shows up as a clock cycle that changes
nothing. At the ``pipeline_reorder``, ``pipeline_names`` and ``pipeline_words``
sizes the pipeline model also checks that from every reachable state the idle
state can be reached, which rules out livelock. The message model needs no such
check, because each of its rules except the idle rule consumes a beat, an entry
or a record or advances a phase, so its state graph has no cycles.

Sizes
-----

The models are scaled down until segments still collide in every way the lane
must handle: out of order, overlapping, identical and differing
retransmissions, in order behind held data, at the window limit and across the
sequence number wrap.

==================== ======================== =================================
item                 design                   models
==================== ======================== =================================
contexts             8 (6 to 12)              2
row                  32 bytes                 2 bytes
rows per context     2 x 16                   2 x 1
beat                 1 to 32 bytes            1 or 2 bytes, any alignment
sequence number      32 bits                  4 bits, serial arithmetic
flow                 any length               5 bytes from sequence 14,
                                              so every flow crosses the wrap
in-order queue       7 entries                3 entries (2 in the message
                                              model)
spare queue credits  2 (kept from the drain)  2 (pipeline model)
lane input buffer    8 beats                  1 beat (2 in messages_reorder)
held opens           1                        1
allocation number    not fixed by the plan    1 bit
result credits       4                        2
result buffer        4 entries                2 entries
name unit            2 words and 3 records    one queue of 2 transfers
name                 up to 8 words of 32      0 to 3 words, by run
                     bytes
==================== ======================== =================================

Two credits and two entries are the smallest size at which a transfer arrives
while another waits in the buffer, and a grant pulse and a send meet in one
cycle.

Every data beat is chosen freely by the model within its flow: its start, its
length and one of two contents. The first data beat of a flow always carries
the first content, since the two contents are symmetric. A flow can close, go
silent and time out, or be replaced by a new open on the same handle. The
timeout can fire in any cycle, the walker can end the ClientHello at any data
entry, the store can grant a transfer and let a record leave in any cycle.

Each model runs at more than one size, chosen by constants at the top of the
file, because the largest size that holds every case at once does not finish
within the limit.

===================== ====== ========= ====== =====================================
run                   flows  data      name   purpose
                             beats     words
===================== ====== ========= ====== =====================================
messages_contexts     3      1, 0, 1          context reuse, handle reuse, open held
                                              while a context finishes, record and
                                              slot_free order
messages_reorder      1      3                reordering, overlap, window limit,
                                              close
pipeline_reorder      1      3         0      the same, cycle by cycle, with the
                                              progress check
pipeline_contexts     2      1, 1      0      two flows in flight in two contexts,
                                              in-order beats through the window
                                              while the other context closes
pipeline_opens        3      0         1      opens against full and finishing
                                              contexts, the open in the holding
                                              register, reuse behind the record
                                              queue and in the cycle of the last
                                              release event
pipeline_names        2      1, 0      2      name words and records of two flows
                                              against two credits, with the
                                              progress check
pipeline_words        1      2         3      a name word before a record sent
                                              ahead, with the progress check
===================== ====== ========= ====== =====================================

In the three-flow sizes the third flow uses the first flow's handle in the
message model and a handle of its own in the pipeline model. It opens only after
the first flow has ended at the source. A queue of three entries is the
smallest at which the drain, which sends only while more than two credits are
left, can deliver at all.

Results
-------

Results of ``make model model_threads=2`` with all fixes in place, on the
project machine with the verifiers held to two cores. Times are wall-clock
seconds of the verifier alone. Generating and compiling the seven verifiers
took a further 335 s, and the whole target 15 minutes 37 s.

===================== ============ ============= ========= ==============
run                   states       rules fired   seconds   result
===================== ============ ============= ========= ==============
messages_contexts     1,559,736    6,935,503     19        no error
messages_reorder      167,252      620,028       1         no error
pipeline_reorder      1,140,362    3,118,939     233       no error
pipeline_contexts     3,906,609    13,403,607    172       no error
pipeline_opens        549,859      2,160,115     43        no error
pipeline_names        307,850      1,057,019     103       no error
pipeline_words        106,842      285,159       31        no error
===================== ============ ============= ========= ==============

Three cover properties of the pipeline model show that the result bus reaches
its limits: a transfer waits with no credit while the buffer is full, a
transfer leaves on the credit that returns in its cycle, and a record sent
ahead waits in the record queue for its last word. A run fails when one is
never reached. Each is written to hold in every state of a run whose names
cannot reach it: all three in ``pipeline_reorder`` and ``pipeline_contexts``,
which have no names, and the third in ``pipeline_opens``, whose names have one
word. Every other cover is reached, in ``pipeline_names`` 5,424, 9,184 and
18,038 times.

Three more covers show that the changed protocol is exercised: an open waits
in the holding register while a beat of another flow passes it (1,944 times in
``pipeline_opens``, and in ``messages_contexts`` while the lane takes a beat
behind it, 118,250 times), the valid word of a partial row is read ahead
(2,685 times in ``pipeline_reorder``), and a close leaves on a data entry
(10,320 times in ``pipeline_reorder``, 1,084 in ``pipeline_words`` and 3,570
in ``messages_reorder``). Each holds in every state of a run whose flows
cannot reach it.

``pipeline_reorder`` is the longest run. Most of its time goes to the progress
check, and it used 233 s of the 300 s limit, so a larger size at that check
would have to give up another case.

The union of both message sizes (three flows with three, zero and one data
beats) is not part of ``make model``, because it comes close to the limit, and
it was not run with the current message model.

Faults of the plan
------------------

The plan before its fixes had five faults in the lane. Each fix is a constant
in the models, and ``make model-faults`` runs every model with one fix switched
off and passes only when the model stops with the expected error.

================== ============================== ================= =====================================
constant           fix                            runs              error with the fix off
================== ============================== ================= =====================================
TRIM_SEES_FLIGHT   the trimmer counts the rows    pipeline_trim     byte is not the first copy
                   of beats in the merge stages
                   as filled
CLOSE_AFTER_DATA   a close or timeout enters the  messages_close,   flow closed before its contiguous
                   queue only after the lane has  pipeline_close    bytes were delivered (messages),
                   delivered every contiguous                       merge writes a context whose close
                   byte and no beat of the                          has passed (pipeline)
                   context is in flight
HOLD_AT_LIMIT      a beat that reaches rows       messages_limit,   in-order bytes dropped at the window
                   holding undrained contiguous   pipeline_limit    limit
                   data is held
HOLD_OPEN          an open that finds no free     messages_open,    no-context record while a context was
                   context waits, in the holding  pipeline_open     finishing
                   register, while a context is
                   closing or waits for its
                   record
CLEAR_ON_ALLOCATE  allocation clears the row      messages_clear    byte of another flow
                   states of the context
================== ============================== ================= =====================================

Two rules of the result bus, which the plan states, have constants of the same
kind, so that the checks of the result bus are seen to fail.

================== ============================== ================= =====================================
constant           rule                           runs              error with the rule off
================== ============================== ================= =====================================
CREDIT_PER_ENTRY   the lane holds one credit for  pipeline_credit   transfer arrives at a full result
                   each entry of its result                         buffer
                   buffer (one more with the
                   rule off)
FREE_AFTER_LEAVE   slot_free is sent when the     pipeline_free     context reused before its record left
                   record leaves the record
                   queue, not when the store
                   takes it
================== ============================== ================= =====================================

Rules of the changed protocol
-----------------------------

The lane now drains closing contexts first, sends the close on the last data
entry, reads a partial row's valid word ahead, sends in-order beats through
the window while a context closes, keeps two queue credits from the drain and
holds an open that finds no free context in a holding register. The rules of
these changes that a fault would break have constants of the same kind.

=================== ============================== ================= =====================================
constant            rule                           runs              error with the rule off
=================== ============================== ================= =====================================
HOLD_WAITING_FLOW   a beat of the waiting open's   messages_flow,    beat of a flow passed its waiting open
                    handle stays behind the open   pipeline_flow
CLOSE_ON_LAST_ENTRY the close goes only on the     messages_last,    flow closed before its contiguous
                    drain entry after which        pipeline_last     bytes were delivered
                    nothing is held at the head
DIVERT_TO_WINDOW    an in-order beat that is not   pipeline_divert   flow closed before its contiguous
                    sent to the queue while a                        bytes were delivered
                    context closes is written to
                    the window
FREE_ON_BOTH_EVENTS a closed context counts as     pipeline_release  context reused before its record left
                    free only once close_done and
                    slot_free have both arrived
AHEAD_SEES_WRITES   a merge write into the row     none              none found (see below)
                    read ahead marks it as touched
=================== ============================== ================= =====================================

With ``AHEAD_SEES_WRITES`` off, ``pipeline_reorder`` ran to its end with no
error (1,140,362 states). At one row per bank the merge can write the row read
ahead only while the drain waits for queue credits, and that case did not lead
to a lost byte at this size. The rule is kept as the RTL has it, and it has no
fault run.

The closing-first pick and the two spare credits have no constant. Without
them the lane is slower but not wrong, which the models do not measure.

Results of ``make model-faults model_threads=2`` on the project machine, with
the verifiers held to two cores, are below. Each run stopped with its expected
error, and the whole target took 11 minutes 28 s including the builds. With
every fix and rule on, the same sizes pass (see Results).

===================== ============ ============= =========
run                   states       rules fired   seconds
===================== ============ ============= =========
messages_close        14,424       33,828        0
messages_limit        38,897       101,044       0
messages_open         1,837        3,908         0
messages_clear        274,906      1,015,397     3
messages_flow         1,710        3,358         0
messages_last         6,652        13,015        0
pipeline_trim         83,517       138,993       2
pipeline_close        77,656       128,640       3
pipeline_limit        105,702      184,976       3
pipeline_open         323          392           0
pipeline_credit       22,486       48,310        2
pipeline_free         5,454        9,773         0
pipeline_flow         2,104        3,076         0
pipeline_last         190,847      361,523       6
pipeline_divert       8,670        12,620        1
pipeline_release      1,756        2,525         0
===================== ============ ============= =========

In ``pipeline_credit`` a record of a flow that timed out, a record sent ahead
and its last word reach the buffer of two entries before the store grants any.
In ``messages_flow`` and ``pipeline_flow`` the third flow's open waits while
the first flow's context closes, and its close beat passes the open. In
``messages_last`` and ``pipeline_last`` the window holds two rows of
contiguous bytes of a closing flow, and the close leaves on the first of them. In
``pipeline_divert`` the only data beat of a flow is in order while its own
context times out, and the trimmer keeps it without writing it to the window.
In ``pipeline_release`` a flow that timed out has passed the walker, and the
waiting open takes its context on close_done while its record is still in the
lane's name unit.
In ``pipeline_free`` the store takes the record of a flow that timed out, the
lane frees its context, and the open that waits in the holding register is
given that context while the record waits in the record queue.

Findings
--------

Writing and running the pipeline model settled the following rules, which
the plan left open. The specification adopts them as the models state them.
The pipeline model has no holding register of the feed in front of the
in-order queue, which the RTL adds, so a trimmer entry that waits there is not
modelled, and such an entry waits at the trimmer instead.

Drain flag. Each context has a flag that tells the drain to look at its head
row. A merge write of a new byte sets it, and so does a bypass that moves the
next expected byte into a row whose state is not empty. The drain clears it
when it finds the head row empty or when a delivered run ends inside the row,
but not if the merge wrote a byte of that context in the cycle of the drain's
read or in the cycle of its delivery. A set and a clear in the same cycle leave
the flag set. The first version of the pipeline model let the clear win. It
failed because a bypass moved the next expected byte onto held data in the
same cycle as the drain found the old head row empty, and the held data was
never delivered (test M6).

Hold at the window limit. A beat with bytes at or beyond the window limit is
held while the drain flag of its context is set or a beat of the same context
is in the merge stages. Otherwise those bytes are dropped and counted. Beats
in flight must count, because an in-order beat can reach the limit while the
bytes in front of it have been kept by the trimmer but not yet written.

Close entry. A context is quiet when no beat of it is in the trim or merge
stages. The close of a quiet closing context leaves on the drain's data entry
after which nothing is held at the next expected byte: the entry ends its row
and the next row is empty, or it ends inside its row and the merge has written
no byte of the context since the drain's read. Such an entry is a data entry
that carries the close or timeout. The close goes alone when the drain finds
the head row empty, or finds no run in it, while the context is quiet. A close
beat that reaches the trimmer while the head row is empty, no beat of the
context is in the merge stages and the drain sends nothing in that cycle goes
straight to the queue.

Drain pick. The drain takes closing contexts first, in the order of their
closes, and open contexts with the drain flag set only when no closing context
can use it. A closing context whose head row is empty and which is not quiet
gives way to the next. Each pick of a context whose head row is empty clears
its drain flag, closing or open. The first version of the updated pipeline
model left the flag set when it passed over such a closing context. A beat of
that context held at the window limit then waited for the flag, and the close
waited for the beat, which the model reported as a deadlock. The RTL clears the
work flag at every pick and judges the window limit from the row states, so it
does not have this fault.

Held open. An open that finds no free context while a context is closing or
closed waits in the holding register, and the lookup goes on with the next
beat. A second open, or a beat of the waiting open's handle, stays in the
lookup register until the waiting open has its context. The waiting open takes
the lowest context that is free after the cycle's release events, so a closed
context is taken in the cycle in which its last release event arrives. The
open then reaches the open port two cycles later, and the walker starts the
context's state in the following cycle, one cycle before the first data entry
of the flow can reach the walker.

In-order beats while a context closes. While the drain delivers a closing
context, a beat that would go straight to the in-order queue goes through the
window. The model lets the trimmer divert any in-order beat in a cycle in
which some context is closing, which covers every cycle in which the RTL's
drain holds a closing context. The diverted bytes are then delivered by the
drain in order.

Read ahead. When the drain reads a complete head row and the row after it is
partial, it reads that row's valid word as well, unless the merge writes that
row in the same cycle. When the head then passes into that row, its run is
delivered in the next cycle without another read. A merge write into that row
after the read marks it as touched, as after the drain's own read.

Partial row. A delivered run that ends inside its row empties the row when the
drain's valid word shows nothing held above the run, no beat of the context
was written since the read, and the merge does not write the row in that cycle.

Merge write. In its write cycle the merge takes the old valid word as zero when
the row state is empty, whatever it read or forwarded, and it writes only
bytes at or above the context's next expected byte as it stands in that cycle.
The model includes both rules. It was not run without the second one, so it
does not show whether that rule is needed.

Row-state priority. When several units write one row state in the same cycle,
allocation wins over the drain's clear, and in the models the drain's clear
wins over the merge's set. In the RTL the merge's set wins. Either order is
safe, because the drain never delivers a row that the merge writes in the same
cycle.

Drain port. The drain starts a read only in a cycle in which the merge reads
neither a valid word (first merge stage, row not empty) nor held data for a
conflict check. The drain delivers one cycle after its read.

Queue write port. One entry enters the in-order queue in each cycle. The drain's
data entry goes first, then the trim stage (no context, direct close, in-order
data), then the drain's close alone. The drain sends only while more than two
credits are left. An open takes no entry and no credit, and passes to the
walker on the open port beside the queue.

Freeing. close_done and slot_free can arrive in either order, and in the same
cycle. The context is freed once both have arrived, which the RTL must check
after both updates of a cycle. The first version of the pipeline model freed
the context on whichever arrived second, and a context lost both pulses in one
cycle. An open may take the context in the cycle in which the second of them
arrives, but not on the first (``pipeline_release``).

Reused handle. An open for a handle that still maps to a context first closes
that flow as a close beat would, with a close beat sent to the trimmer, and is
then handled as an open.

Allocation number. One bit is enough, because a context is only freed after
every beat of its flow has left the pipeline.

Result buffer. A transfer must find a free entry without counting the entry
that the store grants in the same cycle, because the word that a granted record
carries is written from its entry in the next cycle. With one credit for each
entry this always holds. The lane's credits, its result register, the buffer
and the two grant registers always hold exactly the credit count, and an
arrival at a full buffer beside a grant would need one more. The credit count
and the buffer depth are separate parameters of the lane's name unit and of the
name store, and they must be kept equal.

Record before reuse. slot_free must follow the record's departure from the
record queue rather than its grant into the store. The name's first word stays
in the context's own store word until the record has left, and a context freed
at the grant is given to the next open while the record still waits.

What the models leave out
-------------------------

The models do not contain the walker's parsing, the name store's pool,
truncation, reader, port and output, byte and event counters, the staging
buffer and dispatch, the lane register bus, resets, BIST and more than one
lane. The store's round robin between lanes and the priority that it gives a
last word sent ahead are therefore not modelled, and its grants are covered
only as a delay chosen freely in each cycle. The message model has no result
bus, and its records and slot_free pulses are single messages. A name word of
the pipeline model stands for 32 bytes and carries no bytes, only its flow,
context and index, so the packing of fragments into words is not checked. The
name unit's registered ready, which leaves room for what arrives in the next
two cycles, is modelled as a stall while its queue holds a transfer, and the
walker takes one entry a cycle otherwise, so its extra cycles are covered only
as result back-pressure. The sizes above are far below the design's, and the
window wraps after one row per bank. The pipeline model's two drain stages are
its own choice, since the plan gives no drain latency. Progress is checked only
at the ``pipeline_reorder``, ``pipeline_names`` and ``pipeline_words`` sizes.
Only ``pipeline_opens``, ``pipeline_names`` and ``pipeline_words`` have names,
and their flows have at most two data beats, so name words meet little
reordered data. The conflict count is modelled only as the read that blocks the
drain, and its value is not checked.

The drain of the pipeline model has one read in flight, not the RTL's pick,
load and prefetch registers, so its timing between contexts differs, and it
picks the lowest open context with the flag set instead of round robin. A
closing context that is not quiet gives way in the same cycle, which stands for
the RTL's release and later pick. The read ahead reaches only the next row,
because a context has one row per bank, and the run that spans two rows from an
unaligned head is not modelled. A write into the row read ahead after its read
can only happen while the drain waits for credits, and no run reaches it, so
the touched mark of the read ahead is not shown to be needed (see Rules of the
changed protocol). The trimmer's diversion is a free choice while a context is
closing rather than the drain's own state. The message model serves closing
contexts strictly in close order, where the RTL takes a context in the cycle of
its close ahead of earlier closes (Panaro-SNI specification, Drain), and lets no
open context drain while a closing context holds data at its head. No run has a fourth flow, so a second open that
arrives while one waits in the holding register is never reached, and the held
open is never raced by another open for the freed context.

Tests from the counterexamples
------------------------------

Each counterexample is written below as a testbench case at the design's size.
A model byte stands for 16 bytes, so a model row is a 32-byte row. S is
0xFFFFFFE0, one row below the 32-bit wrap, as the models start at 14 of 16.
All beats belong to one handle of lane 0 unless stated, and a cycle is the
cycle in which the beat is accepted on the segment stream. Because the RTL's
pipeline depth can differ from the model's, each case should also be run with
zero to three idle cycles between its beats. A, B and C are contents that
differ at every byte, and the expected record is the reference model's record
for the delivered stream.

M1, trim and merge in flight (pipeline_trim)

========= ========= ============= ======= =========
cycle     kind      sequence      bytes   content
========= ========= ============= ======= =========
0         open      S
1         data      S             16      A
2         data      S+32          32      A
3         data      S+16          32      B
4         close
========= ========= ============= ======= =========

The stream delivered is S to S+63 with S+16 to S+31 from B and everything
else from A. One conflicting retransmission is counted.

M2, close behind data in the merge (pipeline_close)

========= ========= ============= ======= =========
cycle     kind      sequence      bytes   content
========= ========= ============= ======= =========
0         open      S
1         data      S+16          32      A
2         data      S             16      A
3         close
========= ========= ============= ======= =========

All 48 bytes from S reach the walker before the close, and the record follows
them. A second run sets the idle timeout to its minimum and sends no close, so
that the timeout fires while the last beat is in the merge.

M3, in-order beat at the window limit (messages_limit, pipeline_limit)

========= ========= ================ ======= =========
cycle     kind      sequence         bytes   content
========= ========= ================ ======= =========
0         open      S
1         data      S+16             32      A
2 to 31   data      S+48+32k,        32      A
                    k = 0 to 29
32        data      S+1008           16      A
33        data      S                16      A
34        data      S+1024           32      A
35        close
========= ========= ================ ======= =========

With 8 contexts the window ends at S+1024. The test derives every sequence
number above from the window, so it holds for any context count. The beat in
cycle 33 makes 1 KB contiguous at once and the beat in cycle 34 arrives while
the drain is still behind. All 1056 bytes are delivered in order, and the count
of bytes beyond the window stays 0. The lane may stall.

M4, open while a context finishes (messages_open, pipeline_open)

name_ready is held low. Eight flows open in lane 0 on eight different handles.
The first is closed, and its record cannot leave. A ninth flow then opens. The
open waits in the holding register, and the lane goes on taking beats of the
other flows. When name_ready rises and the first record has left, the ninth
flow gets the freed context. No record carries the no-context status. In a
second part all eight flows stay open, and a ninth open gets a no-context
record at once.

M5, stale rows after reuse (messages_clear)

========= ========= ============= ======= =========
cycle     kind      sequence      bytes   content
========= ========= ============= ======= =========
0         open      S                     (flow A)
1         data      S+16          32      A
2         close
n         open      S                     (flow B)
n+1       data      S             16      B
n+2       close
========= ========= ============= ======= =========

Cycle n comes after the record of flow A has left, so that flow B is allocated
the context A had (the lowest free one). Flow B's record holds only the 16
bytes of B, and no byte of A reaches its walker.

M6, drain flag race (found while writing the pipeline model)

========= ========= ============= ======= =========
cycle     kind      sequence      bytes   content
========= ========= ============= ======= =========
0         open      S
1         data      S+32          16      A
1+g       data      S             32      A
2+g       close
========= ========= ============= ======= =========

The gap g runs from 0 to 6 so that the bypass of the second beat meets the
drain's first look at the context. All 48 bytes are delivered before the
record.

M7, result buffer full (pipeline_credit)

name_ready is held low until the name store's record queue holds eight
records from lanes 1 to 3, so that a record at the head of lane 0's result
buffer cannot be granted. Lane 0 then closes five flows with names of 40 bytes,
each a name word and a record. Lane 0 must stop with four transfers in its
buffer and none on its result bus, and after name_ready rises every record
must carry its own name. The counterexample had three transfers (a record, a
record sent ahead and its last word) arrive at a buffer of two entries with no
grant.

M8, record before reuse (pipeline_free)

The case M4 is run with a name of 20 bytes for the first flow and a different
name for the ninth. The ninth flow may get the first flow's context only after
the first record has left, and the first record must carry its own name.

M9, beat behind the waiting open (messages_flow, pipeline_flow)

name_ready is held low. Eight flows open in lane 0 on eight different handles,
and the first times out or is closed, so its record cannot leave. A ninth flow
then opens on a new handle. A data beat of the second flow follows and passes
the waiting open, and then the ninth flow's close arrives. The close waits,
and seg_ready falls once the input buffer is full.
When name_ready rises and the first record has left, the ninth flow gets the
freed context, and its record follows. No beat is counted as a beat of an
unknown handle, and no record carries the no-context status.

M10, close on the last entry (messages_last, pipeline_last)

========= ========= ============= ======= =========
cycle     kind      sequence      bytes   content
========= ========= ============= ======= =========
0         open      S
1         data      S+32          32      A
2         data      S+16          32      B
3         data      S             16      A
4         close
========= ========= ============= ======= =========

The window holds two rows when the close arrives, and both are drained after
it. All 64 bytes from S reach the walker before the record, with S+16 to S+31
from B and everything else from A, and one conflicting retransmission is
counted. A second run sets the idle timeout to its minimum and sends no close.

M11, in-order beats while a context closes (pipeline_divert)

Flow X sends 512 bytes from S+32 in beats of 32 bytes and then the 32 bytes
from S, so that its whole stream becomes contiguous at once, and then closes.
Flow Y, opened earlier on another handle of lane 0, sends eight in-order beats
of 32 bytes from its open's sequence number in the cycles after X's close,
while the drain delivers X. Both records hold every byte of their flows in
order. A second run times out X instead of closing it, and a third sends Y's
beats from the flow of X's own context before its close reaches the lane.

M12, release in the cycle of the last event (pipeline_release)

The case M8 is run with the first flow timing out instead of closing, and with
a ninth open that waits in the holding register. The first flow's close
passes the walker while its record is still on the result bus. The ninth flow
may take the context only after the record has left, and the first record
must carry its own name.

M7 runs at the end of the testbench's backpressure run and M8 at the end of its
contexts run. The ports cannot show a lane's result buffer, so M7 checks that
the lane stops and loses nothing, and M8 that the ninth open waits. No
assertion in the RTL or the testbench watches a lane's result buffer for a
transfer that arrives while it is full. M9 to M12 follow M8 at the end of the
contexts run.
