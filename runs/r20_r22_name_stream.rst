r20 to r22: the top's sign-off misses of r18, and the name stream's input budget
=================================================================================

All three runs take the lane of r19 (commit a89b08d; its rebuilt final DEF has the same SHA-256 as r19's,
5f73157f...). Command: make NUM=8 CPUS=0-7 VIEW_SOURCE=final sni_lane-handoff panaro_sni-handoff.

Causes found in the top's sign-off of r18
-----------------------------------------

The whole sign-off run of r18 (signoff run signoff/panaro_sni.toml -j 6 --record) ended without a verdict
at the end of its session. Its last lines::

   ERROR power  error run: the parasitics do not fit the layout (net scan_out_gate\[18\] not found)
   FAIL  parasitics  fail SS: 97 of 53986 loaded nets have no or partial parasitics (unrouted or open?): _00461_, ...
   FAIL  slack  fail setup/func/SS: -0.007306 ns (at least 0), name_ready to u_name_store.out_count[3]$_SDFF_PP0_/D
                fail hold/shift/FF: -0.010321 ns (at least 0), u_ahb.xfer_wdata[0]$_DFFE_PP_/QN to u_regs.access_wdata[0]$_DFFE_PP_/D; 15 of 24484 endpoints miss

- Parasitics and power: the top's 40 scan port gates (49ff174) were named scan_in_gate[N] and
  scan_out_gate[N]. The parasitics name them scan_out_gate\[18\], which the reader takes as a bit of a bus
  that does not exist, so every net on a gate pin (97, _00461_ among them: u_regs.access_wdata[0]'s QN into
  scan_out_gate[7]) had partial parasitics, and power found no net. Fix (85abd6e): scan_in_gate_N and
  scan_out_gate_N.
- Shift hold at the fast corner: the shift stage's own report gave +6.4 ps on the endpoint that sign-off
  read at -10.3 ps. Data arrival agreed within 2 ps; the capture clock on the long core tree came 17 to
  19 ps later in sign-off. All 15 failing ends are AHB transfer registers (xfer_*) into u_regs.access_*.
- Setup: the name stream's inputs are budgeted at 445 ps from the mean clock arrival; the name store's
  registers are clocked about 100 ps before that mean at the slow corner, and name_ready passed through
  the output's ready logic into the store's read and queue counters (out_count, out_entry, buffer_count).

r20 (commit 85abd6e)
--------------------

The shift stage's hold margin went from 5 to 25 ps on every end, and a useful-skew step was added ahead
of the ECO's repair (one buffer on the clock pin of a register that misses setup by a few ps with room at
its outputs and hold).

- The shift stage found 2,927 ends under the margin and inserted 2,819 hold buffers, some on the name
  stream's paths. The flow ended at -36.9 ps setup (TNS -502.3 ps, name_ready to
  u_name_store.out_count[1]), where r18 had -5.5 ps.
- The useful-skew step put a buffer on 89 clock pins; the ECO's hold repair then padded the narrowed ends
  (hold75432 at out_count[1]'s D, 29.6 ps), which undid the gain.

Not kept: the 25 ps margin on every end, and skew on ends with under 45 ps of hold.

r21 (commits 1c6038c, 57767c3, a559e02)
---------------------------------------

- RTL (reason: the setup reports above): the name output gains a skid register behind its output register,
  so name_ready reaches only the skid register's valid flag and the record-done flag. A first form let
  name_ready enable the 64 skid data bits, and the clock-tree stage read -20 ps on them; the skid register
  now copies the output word whenever it is free. The bench check passes all 17 items (latency 20,
  throughput 1000), and the top's unit benches pass (28 runs).
- Shift stage: margin 5 ps again, and 25 ps only on ends whose worst hold path starts on the scan clock's
  fabric branch, by buffers at the ends (1 buffer in r21).
- Flow: route +1.5 ps, final +2.2 ps setup, +11.0 ps hold. The worst path is name_ready to
  u_name_out.skid_valid: at the fast corner the register is clocked 26 ps after the mean arrival, so the
  input needs six hold buffers (about 220 ps at the slow corner), and at the slow corner it is clocked
  about 100 ps before the mean.

r22 (commit 00cdc67)
--------------------

The ECO's setup margin is 5 ps, since sign-off read the name stream 1.8 ps worse than the flow in r18.
Flow: +5.3 ps setup, TNS 0, +11.0 ps hold, 0 router violations; 7,358 um2 of standard cells at the top
(6,648.6 in r21).

Own checks on r22, and r23 (commit 310beb8)
-------------------------------------------

On r22 (the build that the top's whole sign-off run reads), with the lane's sign-off parasitics of r19
and the top's sign-off parasitics of r22:

- scan shift passes on 252 chains (94,841 flops, 368 to 378 a chain) and the four-state reset check passes;
- flat timing: function and BIST modes pass (setup +1.0 ps at u_seg_in.u_skid_gate's enable, hold +9.7 ps
  at the fast corner); shift mode at the fast corner fails, hold -13.1 ps (TNS -148.5 ps) on scan_out[1],
  hrdata[*] and u_regs.access_addr[9] (-6.5 ps), where the flow read access_addr[9] at +15.6 ps;
- check-targets passes utilization (53.0% at the floorplan, 56.5% routed), channels (9.95 to 10.00 um),
  SLVT share (lane 13.8%, top's own cells 19.8%, block 14.5%), chains and their balance (2.6%) and scan
  wire (3.50%), and fails on skew across the lane boundary (196.9 ps at the slow corner, 136.3 ps at the
  fast, against 44.5 ps: u_lane0's u_name.res_data[144] launches 197 ps before the name store's bus
  register captures), on the lanes' insertion delay against their views (-24.9 ps at the slow corner,
  against at most 8 ps), and on the IR drop sum, since the top's report did not exist yet.

The shift stage's crossing step had added 4 buffers in r22: it compared the database's names, which escape
brackets (u_ahb.hrdata\[4\]), with the timing report's, so only registers without a bracket matched. Run r23
compares them without the escapes and sets the crossing margin to 45 ps (commits 8600802, 310beb8). The
step then adds 41 buffers. The flow ends at +5.3 ps setup and +11.0 ps hold (7,361 um2 of cells).

Flat timing of r23, with the top's parasitics extracted as sign-off extracts them (the router's extraction
rules and the platform's via resistances, one set for both corners) and the lane's sign-off parasitics of
r19: function and BIST modes pass (setup +0.9 ps, hold +9.7 ps). Shift mode at the fast corner still fails
on output ports alone (-13.1 ps at scan_out[1], TNS -137.6 ps, hrdata[*]): the flat check counts the
outputs' hold from the mean clock arrival over every register of the block, the lanes' included. Sign-off
times the top with the lanes as timing views and counts from the top's own registers. u_regs.access_addr[9]
is no longer among the ten worst ends. r23 has had no sign-off run.
