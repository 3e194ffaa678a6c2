r25: register tables that pair by name
======================================

Built from commit 2487b4c (the RTL of r24 with its register tables rewritten) on four threads in a work
tree of its own, the lane to its final stage and the top to its final stage on the new lane's views.

Cause
-----

Sign-off's rtl check compares the final netlist with the RTL register by register and pairs the
registers by name. It failed at the lane in r19 and stayed open at the top in r23::

   FAIL  rtl  5 of 6 items passed
         fail registers: 3961 of 21694 registers' next states differ from the RTL
         note: 191 registers of the RTL have no partner: u_walker.u_parse.flags_table[3][3], ...
   OPEN  rtl  4 of 6 items passed
         note: 160 registers of the RTL have no partner: u_name_store.context_words[0][30], ...

The check reads an unpacked array of vectors as a memory. In the name store it named the bits of the
two-dimensional tables by lane and bit (context_words[0][30]), where synthesis names them by lane, context
and bit (context_words[0][0][0]). The memory also keeps only as many address bits as the table needs. A
context table of eight entries indexed by a 4-bit context therefore takes a write to entry 9 into entry 1
in the check's reading, while the RTL and synthesis drop it. The registers fed from such tables then
differed as well (u_name.word_table alone 1,984 bits in r19).

The shapes were chosen from a test module with tables of six 5-bit entries, each written at a 4-bit index.
It was synthesized with the project's synthesis script and read by the same Yosys script as the check's
(its read_slang-written folder), and a write at index 9 was simulated on that reading.

.. table:: the test module's shapes

   ============================== ======================== ======================== ==================
   shape                          synthesis netlist        the check's reading      write at index 9
   ============================== ======================== ======================== ==================
   unpacked array                 unpacked_table[1][4]     unpacked_table[1][4]     lands in word 1
                                                           (a memory word)
   packed array                   packed_table[29]         packed_table[29]         dropped
   packed array, two dimensions   packed2_table[59]        packed2_table[59]        not simulated
   flat vector, part-selects      flat_table[29]           flat_table[29]           dropped
   generate block of registers    g_entry[5].value[4]      g_entry[5].value[4]      not simulated
   ============================== ======================== ======================== ==================

Fix
---

Every register table is now a packed array (logic [CONTEXT_COUNT-1:0][4:0] flags_table). Both tools name
it as one vector, a write past its end is dropped on both sides, and the code keeps its index form
(flags_table[ctx]). This covers the lane's context map, trimmer, merge (with its 2 x 128 row states),
name unit, walker queue, strip and parse tables, register counters and input buffer, and at the top the
stage's lane state, the register counters and the name store's context words and truncation flags. The
dispatch stages are registers of their own generate block (g_lane[0].g_stage[1].data_q), because element
0 of those arrays is a wire. The name store's res_grant was a second register beside port_lane with the
same input and reset, and the check paired neither of the two, so res_grant is now port_lane itself.
CONTEXTS stays symbolic in every table.

Results
-------

.. table:: the rtl check before and after (signoff run signoff/LEVEL.toml --only rtl -j 4)

   ============================ ============================ ============================
   figure                       before                       r25
   ============================ ============================ ============================
   lane verdict                 FAIL (r19)                   PASS, 7 of 7 items
   lane registers               3,961 of 21,694 differ       21,663 of 21,867 proved,
                                                             204 on random runs
   lane RTL / netlist unpaired  191 / 192                    0 / 0
   lane time and memory         about 100 min (r19)          33 min 56 s, 7.1 GB
   top verdict                  OPEN (r23)                   PASS, 6 of 6 items
   top registers                1,311 of 7,224 differ        7,374 of 7,374 proved
   top RTL / netlist unpaired   160 / 163                    0 / 2 (scan lockup latches)
   top macro inputs             7 of 2,519 differ            2,519 of 2,519 proved
   top time and memory          in a whole run               4 min 53 s, 6.5 GB
   ============================ ============================ ============================

At the lane, 204 compare points were not decided by proof (192 of them u_walker.u_strip.handshake_offset)
and rest on the check's 64 random runs of 20,000 cycles, which found no difference.

.. table:: r24 against r25

   ================================= ======================== ========================
   figure                            r24                      r25
   ================================= ======================== ========================
   lane cells (synthesis)            99,097                   101,028
   lane registers                    21,867                   21,867
   lane outline                      149.15 x 239.22 um       151.20 x 239.22 um
   lane setup / hold (final)         +15.8 / +10.0 ps         +16.4 / +10.2 ps
   top cells (synthesis)             23,319                   23,077
   top registers                     7,377                    7,373
   top outline                       698.9 x 436.3 um         707.1 x 436.3 um
   top setup / hold (final)          +6.7 / +10.3 ps          -23.9 / +11.1 ps
   router violations                 0                        0
   ================================= ======================== ========================

The lane's packed tables take 1.4% more cell area at synthesis (18,134 um² against 17,878 um²), and the
lane is 2.05 um wider. The top's only setup miss at the final stage is the reset into the first lane,
u_lane0/core_rst_n at -23.9 ps, on the new lane's views.

Equivalence
-----------

.. table:: equivalence proofs of r25

   ============================================ ===================== ============ ========
   proof                                        verdict               wall         memory
   ============================================ ===================== ============ ========
   lane RTL against synth.v                     equal                 1 min 59 s   3.4 GB
   lane synth.v against final, strict           equal                 25 s         1.1 GB
   top RTL against synth.v                      equal                 10 s         0.6 GB
   top synth.v against final, from reset        equal                 16 s         0.5 GB
   top RTL of r24 against r25's synth.v         equal                 4 min 5 s    0.7 GB
   lane RTL of r24 against r25's synth.v        stopped undecided     28 min       2.5 GB
   ============================================ ===================== ============ ========

The first four are make sni_lane-equivalence and make panaro_sni-equivalence with EQUIV_STAGE=final. The
top's layout proof runs from the reset with free registers, because its chains hold lockup latches
between clock domains that strict pairing leaves without a partner (tools/README.rst). The same two
proofs decide r24's top: the RTL of r24 against its synth.v in 21 s, and that synth.v against its final
netlist in 27 s.

The equivalence checker takes no RTL as the candidate (it refused the new RTL's reference there), so
the old RTL was compared with the new through synthesis netlists. At the top both are proved equal to
r25's synth.v. The lane's proof of that kind was stopped undecided after 28 minutes, to keep the memory
for the rtl check. Each changed lane unit was then synthesized alone from the new RTL, and both its old
and its new RTL were proved equal to that netlist, with the unit's inputs free. Two old units stayed
undecided against the new netlist, and each was proved equal to a netlist of its own, which is proved
equal to the new one.

.. table:: unit proofs, old and new RTL of each lane unit against the unit's new netlist

   ==================== ============== ============== =============================================
   unit                 old RTL        new RTL        old RTL through the old netlist
   ==================== ============== ============== =============================================
   sni_lane_buffer      equal, 21 s    equal, 5 s
   sni_lane_ctx         equal, 29 s    equal, 4 s
   sni_lane_merge       equal, 8 s     equal, 3 s
   sni_lane_name        undecided      equal, 7 s     equal (5 s), old netlist = new (8 s)
   sni_lane_regs        equal, 14 s    equal, 2 s
   sni_lane_trim        equal, 8 s     equal, 3 s
   sni_lane_walk_queue  equal, 48 s    equal, 5 s
   sni_lane_walk_strip  equal, 117 s   equal, 8 s
   sni_lane_walk_parse  undecided      equal, 50 s    equal (41 s), old netlist = new (101 s)
   ==================== ============== ============== =============================================

The RTL proofs take the RTL's unknown values as don't-care, as the lane's own proof does, so a read past
the end of a table may return any word on either side. sni_lane_name's old RTL ended with 438 points
not compared and no trace of a difference, and sni_lane_walk_parse's at its 900 s budget.

Function
--------

The bench passes every run at both levels (17 of 17 at the top, 15 of 15 for the lane, 1000 beats per
kcycle, latency 20 cycles, BIST 5,138 cycles). Lane coverage passes with 99.86% of lines and 99.77% of
branches. The lane's mutant check passes with 29 of 30 caught and 19 of 20 in control logic. Its
survivors are 4 (sni_lane_walk_table.sv line 59, step[148] stuck at 0 in the table's ending compare) and
108 (sni_lane_walk_parse.sv line 1276, name_ready stuck at 1 in the enable of the s9 stage).

Not run on r25: every other sign-off check, the project's own checks (flat timing, floorplan, scan shift,
reset, targets) and a repair of the reset into u_lane0. Verilator, which runs the sign-off bench, does
not drop a write past the end of a table either way: in a test it put a write to entry 9 of a six-entry
unpacked table into entry 1, and shifted the same write into other bits of a packed one. The bench is
therefore exact on both forms only where the design never writes past the end of a table, and no proof
of that was run.
