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
   ============= =============================== ===========================================================

The conflict check waits 80 cycles after the held bytes before the changed copies arrive, because
CONFLICTS is exact only for retransmissions that arrive after the lane has been idle for 64 cycles.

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

The lane's whole sign-off of run r19, on this bench, caught 25 of the 30 drawn mutants (83.3%, bar 85%),
and proved 2 more equivalent. Its survivors are 5, 11, 22 and 23 from the table above, and 10
(rtl/sni_lane_feed.sv:129, bit 0 of u_feed.iq_handle stuck at 0), which r16 caught. The hand-made copies of
11, 22 and 23 were caught, but the sign-off draw's own variants were not: the draw picks one bit or entry,
and the hand-made set above shows that some entries of 22 and 23 stay unseen (see Weaknesses). 27 and 96
are caught. The score is listed in the pending list.

Every variant of 22 and 23 on the resolve and entry write ports is caught in the walker run. Of those on
the open's write port, only the inverted data bit of u_strip (walker run) and its address bit 0 (resets
run, status 08 for 05) are caught (see Weaknesses).

Equivalent mutants
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - place
     - mutation
     - why no port differs
   * - rtl/sni_name_out.sv:69 before commit 1c6038c (top draw, 17)
     - bit 0 of length held at 0 in the mask compare of byte 3
     - The netlist shows the compare 3 >= length[2:0]. For an odd byte index k, k >= n and k >= n with bit 0
       cleared agree for every n from 0 to 7, so the mask of the last name word never changes.
   * - rtl/sni_name_store.sv:523 (top draw, 5)
     - bit 0 of port_address held at 1 on its hold path
     - The store address takes port_address only while port_busy is high, and port_busy is the registered
       copy of the condition that loads port_address. The held value therefore never reaches the macro.

Weaknesses
~~~~~~~~~~

No run shows these survivors yet. Each entry gives what a test needs, or why no port is expected to show
the mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - place
     - mutation
     - what a test needs
   * - rtl/sni_lane_walk_table.sv:59 (lane draw, 5)
     - bit 4 of the step of byte 18 cleared in the end compare of the record table
     - Position 18 of the record table is byte 14 of the beat, because the table counts four bytes carried
       from the beat before. The end flag feeds only the mask of a chain's last header, which is read
       only when the chain ends on a bad content type or on a skip past the table. The mutant changes the
       flag only when the header at position 18 is the last of its chain and its next header lies at a
       position of 23 to 31, so neither read sees it. No port is expected to differ, but no proof was
       run. The section header near a short beat's end sends the case and does not catch it.
   * - u_walker.u_parse.pending_table and u_walker.u_strip.pending_table (lane draw, 22 and 23), open port
     - a write address bit of the open's clear of the saved skip inverted, and in u_parse its data bit
     - An address bit clears the skip of another context whose number differs in that bit. A port can show
       it only when the open lands in the cycle in which that context's skip has been saved and not yet
       resolved, and the context's next beat follows one beat of another context, which needs a queue
       backlog of one or more entries. Bit 3 and the data bit of u_parse are expected to change no port,
       because a context's saved skip is always resolved before it is opened again, and the methods step
       clears it before the extensions. A trial section of 60 such opens, from three beats before to six
       beats after the beat that saves the skip, caught none of them and was not kept. Whether sign-off drew
       these ports is not known.
   * - rtl/sni_lane_walk_strip.sv:377 (top draw, 2, u_lane1)
     - bit 4 of the length of the last record header in a beat held at 1
     - A record header at the mutated byte position with a long record whose length has bit 4 clear. A
       trial pass of the record header section with records of 160 bytes or more at every position did not
       catch it on a repeat of the mutant's run, so the position or the condition is not yet understood.
   * - rtl/sni_lane_walk_parse.sv:661 (top draw, 1, u_lane0)
     - bit 0 of phase_now held at 1 in the input of phase_next beside the type check
     - Not analysed. Whether a port can show it is open.
   * - rtl/sni_lane_walk_strip.sv:77 (top control draw, 93, u_lane2)
     - the close chase never taken
     - A close then costs the walker one cycle. Only a throughput measure with closes at line rate can show
       it, which the failing workload run does not reach.
   * - rtl/sni_lane_walk_parse.sv:249 (top control draw, 97, u_lane0)
     - s6_skid_valid inverted as the load condition of s5_session_bad
     - Not analysed. A session ID length above 32 while the walker stalls is the likely stimulus.
   * - rtl/sni_name_store.sv:293 (top control draw, 104)
     - the context's own grant inverted as the condition of clearing its truncation flag
     - A name cut for lack of pool words on that lane and context, followed on the same context by a record
       without a name word, or by another context's record before its own.
