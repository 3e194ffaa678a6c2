Panaro-SNI testbench checks on every lane and context
=====================================================

The top-level testbench (tb/panaro_sni_tb.sv) checks every record against the reference model
(tb/sni_ref_model.sv) and reads the counters where the run makes them exact. Its runs are named in
Panaro-SNI specification, Models and tests. Each lane is one partition that is placed four times, and the
lane's tables are indexed by context, so a fault can sit in one lane or one context alone. The sections
below send their stimulus to every lane, and to every context of a lane where it matters.

.. table:: Sections on every lane

   ============ =============================== ===========================================================
   run          section                         what is checked
   ============ =============================== ===========================================================
   walker       one-byte records                A ClientHello in 400 records of one byte gives its name,
                                                on each lane (Panaro-SNI interface, Records, rule 1).
   walker       record header at every position A second record header at each of the 32 byte positions of
                                                a beat, with a record that reaches past the beat and a third
                                                header ahead of the name (Records, rule 1).
   walker       long names on every context     Names of 33 to 120 bytes on all contexts of each lane at
                                                once, with no truncation allowed (Results and names).
   contexts     full windows on every context   All contexts of a lane hold bytes 32 to 999 of their flow,
                                                then four held rows of each are sent again with one byte
                                                changed. The 32 changed bytes of a lane cover every byte
                                                position of a row, and CONFLICTS must count each segment
                                                once (Interface, Reassembly).
   contexts     close during a drain            The close follows the gap filler by 0 to 15 idle cycles, so
                                                it meets the drain of the held run. The record must hold
                                                every contiguous byte (Interface, Close and timeout).
   contexts     open behind a late close        With every context held, a flow whose record has left is
                                                closed, and an open that waits for its context follows
                                                after 0 or 3 idle cycles. Its record must be whole
                                                (Interface, Flows, and Where requests meet).
   resets       reset with names in progress    A core reset while every context of every lane holds part
                                                of a name, then new flows on all contexts. Their records
                                                must be exact (Interface, Resets).
   ============ =============================== ===========================================================

The conflict check waits 80 cycles after the held bytes before the changed copies arrive, because
CONFLICTS is exact only for retransmissions that arrive after the lane has been idle for 64 cycles.
