Protocol models
===============

The reassembly protocol of the lane is checked by two Murphi models before
its RTL is final. ``model/messages.m`` describes the units as processes that
exchange messages: beats into the lane, entries of the in-order queue, the
close_done pulse, records and the slot_free pulse. Every unit handles one
message at a time, and a message that its receiver does not expect in its
current state is an error. ``model/pipeline.m`` describes the same lane cycle
by cycle, with the lookup, trim, two merge stages, two drain stages, the
context table, the row-state flops, the window macros with their read latency,
the in-order queue with its credits, the walker and the result handshake.

``make model`` builds and runs both models at the sizes below with the
verifier generator rumur (Debian package ``rumur``, installed by the target if
it is missing). Each verifier is compiled with ``cc -O2 -mcx16``, runs with 4
threads and is stopped after 5 minutes, which counts as a failure. The target
fails on any error. It is not part of CI.

Properties
----------

Both models check the same properties.

========== ====================================================================
property   check
========== ====================================================================
ownership  every byte the walker receives was written by the flow that owns
           the context, and no entry of a flow reaches the walker after that
           flow's close or before its open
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

The first copy of a byte is the copy of the first beat, in stream order, whose
trim kept that byte. The models record it when the trimmer decides, so a later
copy that overwrites it or bypasses it is caught. Valid bits and data of a row
whose state is empty are left undefined in both models, so any use of them
stops the verifier with a read of an undefined value. This checks the rule
that such bits are never used and keeps the state count down.

Deadlock is checked as a state from which no rule leads to another state. In
the pipeline model a stalled lane shows up as a clock cycle that changes
nothing. At the ``pipeline_reorder`` size the pipeline model also checks that
from every reachable state the idle state can be reached, which rules out
livelock. The message model needs no such check, because each of its rules
except the idle rule consumes a beat, an entry or a record or advances a phase,
so its state graph has no cycles.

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
in-order queue       6 entries                2 entries
lane input buffer    8 beats                  1 beat (2 in messages_reorder)
allocation number    not fixed by the plan    1 bit
==================== ======================== =================================

Every data beat is chosen freely by the model within its flow: its start, its
length and one of two contents. The first data beat of a flow always carries
the first content, since the two contents are symmetric. A flow can close, go
silent and time out, or be replaced by a new open on the same handle. The
timeout can fire in any cycle, the walker can end the ClientHello at any data
entry, the top can grant a result and let a record leave in any cycle.

Each model runs at more than one size, chosen by constants at the top of the
file, because the largest size that holds every case at once does not finish
within the limit.

===================== ====== ========= ============================================
run                   flows  data      purpose
                             beats
===================== ====== ========= ============================================
messages_contexts     3      1, 0, 1   context reuse, handle reuse, open held while
                                       a context finishes, record and slot_free order
messages_reorder      1      3         reordering, overlap, window limit, close
pipeline_reorder      1      3         the same, cycle by cycle, with the progress
                                       check
pipeline_contexts     2      1, 1      two flows in flight in two contexts
pipeline_opens        3      0         opens against full and finishing contexts
===================== ====== ========= ============================================

In the three-flow sizes the third flow uses the first flow's handle in the
message model and a handle of its own in the pipeline model. It opens only after
the first flow has ended at the source.

Results
-------

Results of ``make model`` with all fixes in place, on the project machine with
4 threads. Times are wall-clock seconds of the verifier alone. Compiling the
generated C takes a further 12 s for the message model and 22 s for the
pipeline model.

===================== ============ ========= ==============
run                   states       seconds   result
===================== ============ ========= ==============
messages_contexts     989,016      7         no error
messages_reorder      163,682      1         no error
pipeline_reorder      1,113,717    151       no error
pipeline_contexts     3,499,309    76        no error
pipeline_opens        297,379      7         no error
===================== ============ ========= ==============

The message model was also run once at three flows with three, zero and one
data beats (the union of both message sizes). It explored 31,808,152 states in
252 s without an error, which is too close to the limit to be part of
``make model``.

Faults of the plan
------------------

The plan before its fixes had four faults in the lane. Each fix is a constant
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
HOLD_OPEN          an open waits while a context  messages_open,    no-context record while a context was
                   is closing or waits for its    pipeline_open     finishing
                   record
CLEAR_ON_ALLOCATE  allocation clears the row      messages_clear    byte of another flow
                   states of the context
================== ============================== ================= =====================================

Each fault run stops within 5 s of checking. With every fix on, the same sizes
pass (see Results). A full ``make model`` took 7 minutes including the builds.

Findings
--------

Writing and running the pipeline model settled the following rules, which
the plan left open. The specification adopts them as the models state them.
The pipeline model has no holding register in front of the in-order queue,
which the RTL adds, so a trimmer entry that waits there is not modelled. Nor
is the open's path beside the queue's entry port, and the models were not run
again after it was added.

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

Close entry. A pending close or timeout enters the in-order queue when the
context's drain flag is clear and no beat of the context is in the trim, merge
or drain stages.

Merge write. In its write cycle the merge takes the old valid word as zero when
the row state is empty, whatever it read or forwarded, and it writes only
bytes at or above the context's next expected byte as it stands in that cycle.
The model includes both rules. It was not run without the second one, so it
does not show whether that rule is needed.

Row-state priority. When several units write one row state in the same cycle,
allocation wins over the drain's clear, and the drain's clear wins over the
merge's set. The merge can only rewrite bytes that are already held in a row
that the drain is passing, so nothing is lost.

Drain port. The drain starts a read only in a cycle in which the merge reads
neither a valid word (first merge stage, row not empty) nor held data for a
conflict check. The drain delivers one cycle after its read.

Queue write port. One entry enters the in-order queue in each cycle. The drain
goes first, then the trim stage (open, no context, in-order data), then pending
closes, lowest context first.

Freeing. close_done and slot_free can arrive in either order, and in the same
cycle. The context is freed once both have arrived, which the RTL must check
after both updates of a cycle. The first version of the pipeline model freed
the context on whichever arrived second, and a context lost both pulses in one
cycle.

Reused handle. An open for a handle that still maps to a context first closes
that flow as a close beat would, and is then handled as an open.

Allocation number. One bit is enough, because a context is only freed after
every beat of its flow has left the pipeline.

What the models leave out
-------------------------

The models do not contain the walker's parsing, name words and the name store,
byte and event counters, the staging buffer and dispatch, the lane register bus,
resets, BIST and more than one lane. The walker takes one entry a cycle unless
the result register is busy, so its extra cycles are covered only as result
back-pressure. The sizes above are far below the design's, and the window wraps
after one row per bank. The pipeline model's two drain stages are its own
choice, since the plan gives no drain latency. Progress is checked only at
the ``pipeline_reorder`` size. The conflict count is modelled only as the read
that blocks the drain, and its value is not checked.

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
lane must hold the open, and seg_ready falls once the credits are used. When
name_ready rises and the first record has left, the ninth flow gets the freed
context. No record carries the no-context status. In a second part all eight
flows stay open, and a ninth open gets a no-context record at once.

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
