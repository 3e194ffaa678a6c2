# Panaro-SNI

Panaro-SNI is the TLS ClientHello reassembler and SNI extractor of a firewall ASIC, built in ASAP7 for a
1.125 GHz core clock. It takes the handshake segments of new TLS flows on a 256-bit valid/ready stream,
stages them in two 256x256 SRAMs, dispatches them by flow handle to four identical reassembly lanes
(sni_lane, a hardened partition placed four times), rebuilds each flow's byte stream in an 8 KB window per
lane, walks the TLS records of the ClientHello and sends the host name, with a flag for an encrypted
ClientHello, on a 64-bit stream to the policy engine. Configuration, counters and memory BIST are reached
over AHB-Lite on a 500 MHz fabric clock. The specification is doc/spec.rst, and what is seen at the ports
and registers is in doc/interface.rst.

![panaro_sni after routing](doc/images/panaro_sni_routed_small.png)

The picture shows the top after routing in run r36 (commit 5e304e7): the four lanes in one row, the
staging banks below the middle of the row, the name store above it and the fuse square at the northeast
corner. Full-size pictures of both levels are in doc/images/.

## Status

This release mends a lane stop when a close waits behind a beat at the window limit, the walker's parse
rules, the result bus's round trip that throttled long names, the in-order bypass without a queue credit,
and the register crossing's load enable under a falling fabric reset. Both levels were laid out again as
run r36 (runs/r36_release_layout.rst). **Neither level is signed off in this release.**

- **Lane:** its release run (r36, commit d5507fc) ends **SIGNOFF FAIL**. 27 checks pass. The goals check
  fails on two listed items (the die area, 37,169 against 36,400 um², and the reordered-flow rate, 972
  against 1000), and the record check fails because runs/signoff.csv holds the figures of the earlier
  layout, which the repairs moved (cells +5.0%, die area +2.8%, routed wire +7.3%); a --record run was not
  made.
- **Top:** no whole run. Its layout (r36, commit 5e304e7, against r36's lane) meets timing in its flow
  (+12.0 ps setup, +9.6 ps hold) and in flat timing in every mode and corner (+12.1 ps setup at the slow
  corner, +9.6 ps hold at the fast). Its function group (lock, design, bench 17 of 17, mutants 27 of 30
  and 18 of 20) passes on the final RTL. Its slack and electrical checks pass on r36 (setup +88.7 ps at
  the slow corner and hold +9.2 ps at the fast, with the lane timed by its Liberty views). Its audits,
  routing, DRC, LVS, IR drop and the other checks of a whole run were not run on r36. The whole run takes four to five hours (runs/r27_signoff.rst,
  Where the time goes), more than was left once the layout had settled.
- Listed in signoff/pending: both die areas over the locked goals, the rate of reordered flows at the
  in-flight bound (972 of 1000), scan wire (13.71%) and the skew across the lane boundary (117.7 ps).

| level | run | verdict | time and memory |
|---|---|---|---|
| sni_lane | r36: `make signoff-release-sni_lane SIGNOFF_JOBS=5`, commit d5507fc | **SIGNOFF FAIL**: 27 pass; goals (2 listed items) and record fail; frozen, antenna, rebuilt, levels and faults not applicable | 1 h 48 min; the command's own process 17.9 GB. A first attempt was killed by the out-of-memory handler with the top's mutant run beside it |
| panaro_sni | r36: `signoff run signoff/panaro_sni.toml --only lock,design,bench,mutants`, own --out, commit d579c39 | lock, design, bench and mutants pass (SIGNOFF PARTIAL) | 17 min at two jobs |
| panaro_sni | r36: `--only slack,electrical,clocks`, own --out, commit 5e304e7 | slack (66 of 66) and electrical (19 of 19) pass; clocks had not ended when the release landed and was stopped | 12 min to slack |

| target (requirements) | limit | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane +20.6 ps (sign-off); top +88.7 ps (sign-off slack check, lane as Liberty views), flow +12.0 ps, flat timing +12.1 ps (func, slow) | lane release run; top `--only slack`; r36 flow and hand-off flat timing | met (the top's slack check passes; its whole run was not made) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +10.2 ps (sign-off); top +9.2 ps (sign-off slack check), flow +9.6 ps, flat timing +9.6 ps (fast) | as above | met (the top's slack check passes; its whole run was not made) |
| routing | no router violations, routing check passes | 0 router violations at both levels; the lane's routing check passes | lane release run, r36 | met at the lane (top's check not run on r36) |
| DRC and LVS | no violation | lane: DRC and LVS pass in the release run (the check reads a share of the windows; metal and vias traced to the pins, as ASAP7 has no LVS deck) | lane release run | met at the lane (top not run on r36) |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | bench, seed 1 | met |
| throughput, four in-order flows interleaved into one lane; long names into one lane | 1000 beats per 1000 cycles | 1000 and 1000 | reorder and latency runs, seed 1 | met |
| throughput, CONTEXTS / 2 reordered flows in flight into one lane | 1000 beats per 1000 cycles | 972 (figure reorder_beats_per_kcycle, sign-off goal) | reorder run, seed 1 | **missed** (signoff/pending) |
| latency | at most 20 cycles | 20 on seed 1, names of up to 255 bytes included; seeds 3 and 6 of the latency run give 21 | latency run | **open**: seed 1 meets it, other seeds do not |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench | met |
| BIST pass or fail per macro | 43 fail bits | 76 of 76 sweep cases; each of the 43 macros sets its own bit alone | own BIST sweep, a868735 (not run again) | met at a868735 |
| coverage | 90% of lines and branches | lane run: lines 100%, branches 99.89% | lane release run | met at the lane |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 18 of 20 (survivors 4, proved equivalent before, 90 and 109); top 27 of 30 and 18 of 20 (survivors 2, 6, 16, 92 and 109) | lane release run; top function group | met; the survivors have no better test yet |
| gate-level simulation | every run on both netlists | lane 24 of 24 | lane release run | met at the lane (top not run on r36) |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 388 to 389; block 262 chains of 373 to 389 (4.1%) | own floorplan and scan shift checks, r36 | met |
| scan shift through every chain | every flop shifts | lane and top (262 chains) pass | own scan shift check, r36 | met |
| scan wire | under 5% of routed signal wire | 13.71% (lane 8.77%, top 25.72%), chains and scan_en tree counted whole | own targets check, r36 | **missed** (signoff/pending) |
| outputs known after reset | no unknown control output | 0 unknown samples | own four-state check, r36 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% per rail together | lane 0.62% VDD, 0.44% VSS (119.4 mW) | lane release run (top not run on r36) | met at the lane (top not run on r36) |
| lane utilization | 53% | 53.1% at the floorplan, 56.1% routed | r36 | met |
| outline | about 1.6 to 1; die area goals 36,400 and 294,000 um² | top 698.92 x 440.37 um (1.59, 307,788 um²); lane 149.15 x 249.21 um (37,169 um²) | r36 | aspect met; **die areas missed** (signoff/pending) |
| channels between lanes | at most 12 um | 9.97 to 10.02 um | own floorplan check, r36 | met |
| SLVT share | at most 28% of cells | lane 11.6%, top 8.4%, block 11.2% | own targets check, r36 | met |
| skew across the lane boundary | at most 44.5 ps, capture later than launch (hold side) | every lane pin, hold paths: 117.7 ps slow, 85.0 ps fast (res_slot); res_seq, which the top no longer reads, has no path | own targets check on r36's hand-off reports | **open** (signoff/pending) |
| cells | estimate 26,000 a lane, 15,000 at the top | 106,072 a lane, 32,433 at the top, at synthesis | r36 | open (stated) |

Open items:
- The top has no whole run and no release run on r36, and the lane's release verdict is as above.
- The rate of CONTEXTS / 2 reordered flows in flight into one lane is 972 beats per 1000 cycles. Held data
  drains at the walker's spare rate, so a context is freed about 60 cycles after its close on average and up
  to about 150, and opens wait for a context. The drain and trimmer changes of this release raised it from
  about 950. Reaching 1000 needs structural work in the drain or a second queue write a cycle.
- Latency: the latency run gives 21 cycles on seeds 3 and 6, where the walker's commit comes a cycle late;
  the sign-off bench runs seed 1, which gives 20. The long-name rate gives 998 or 999 on some seeds other
  than the bench's.
- Scan wire counted whole is 13.71% on r36. Joining lane chains cannot help under the 400-flop limit; test
  compression in each lane with single-pass chains is the change the estimates point to, and it has not
  been made.
- The die areas: the lane's width follows the requirements' 53% utilization, and the repairs added cells.
  The top's north strip also took 1,200 wires across the middle for the name store's result buffers.
- The skew across the lane boundary (signoff/pending): 117.7 ps at the slow corner and 85.0 ps at the
  fast on r36, where the name store's result buffers capture the lanes' result pins. The lane's res_seq output is no
  longer read by the top and has no path, which the boundary check also fails on.
- Mutants: the lane's survivors 90 and 109 and the top's 2, 92 and 109 have no better test yet. The
  lane's 4 was proved equivalent in an earlier run, and the top's 6 and 16 were proved equivalent at module
  level in an earlier draw, which was not checked again for this one.
- At 12 contexts (not the built value) the reorder run stalls and the name pool can cut long names with
  name_ready high; both were seen before this release too.
- The Murphi pipeline model still describes the one-transfer result handshake and was not run again.
- The fabric reset race at the request edge is told apart from the old RTL only by the infrastructure unit
  bench; the top-level testbench's section checks the outcome at the ports.
- `make signoff` has not run through in one call from a clean checkout; the top's whole run alone takes
  four to five hours.
- The cell counts stay off the requirements' estimates, as stated above.

## Contexts and lane size

Each lane holds 8 reassembly contexts, the planned value (CONTEXTS in rtl/sni_lane_pkg.sv, allowed from
6 to 12). The requirements take the number of contexts as the main lever on the size, and in this design
it is a small one. A context costs 644 registers and about 1,870 cells, and about 84,000 cells of the lane
do not depend on the count, because the walker and the name unit take one beat a cycle at any density of
extension headers. Run r25 (runs/r25_contexts.rst) synthesized the lane at three values:

| CONTEXTS | lane cells | lane registers | against 26,000 cells |
|---|---|---|---|
| 6 | 95,346 | 20,579 | 3.7 times |
| 8 | 99,097 | 21,867 | 3.8 times |
| 12 | 106,584 | 24,443 | 4.1 times |

Six contexts, the value nearest the estimate, would save only 3,751 cells (3.8%). With 6 the testbench's
reorder run failed at both levels: its line-rate section keeps four reordered flows in flight into one
lane, a context stays held until its record has left, and the input stalled for 33 cycles while an open
waited for a free context. The lane therefore keeps 8 contexts.

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the infrastructure
unit bench (the register crossing's request edge race and the lane counters' saturation), the coverage
script and its bad case, the lane through placement, the equivalence of its placed netlist, the floorplan and scan check
with its bad case, the bad case of the sign-off resume check, and the early sign-off of both levels. A failing step that is listed in signoff/pending is reported as a listed miss.

Other targets:

| target | what it builds |
|---|---|
| `make sni_lane-synth`, `sni_lane-place`, `sni_lane-cts`, `sni_lane-route`, `sni_lane-eco`, `sni_lane-final` | one stage of the lane, each from the previous stage's database |
| `make sni_lane-views` | the lane's LEF abstract and Liberty views for the top |
| `make panaro_sni-synth` ... `panaro_sni-final` | the stages of the top, with `panaro_sni-shift` (shift-mode hold) between routing and the ECO |
| `make build/LEVEL/final.gds`, `build/LEVEL/STAGE.png` | GDS and pictures |
| `make handoff` | hand-off views of both levels from their routed databases (GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC of each mode) under build/handoff/LEVEL, then flat timing on them in every mode and corner (doc/integration.rst) |
| `make LEVEL-handoff`, `LEVEL-gds`, `LEVEL-lef`, `LEVEL-liberty`, `LEVEL-netlist`, `LEVEL-spef`, `LEVEL-sdc`, `handoff-flat-timing` | one level's hand-off views, one kind of view, or flat timing on the collected views |
| `make signoff` | both levels to GDS with their hand-off views, each level's whole sign-off run where it is due, the own checks, and runs/signoff_checks.csv (not yet run through in one call) |
| `make signoff-sni_lane`, `signoff-panaro_sni` | one level's whole sign-off run, which compares its figures with runs/signoff.csv, after building what it reads; the top's also needs the lane's run. The report, build/signoff/LEVEL/report.json, is redone when the content of the level's inputs changes or when it is not a whole run that passed or is open |
| `make signoff-record-LEVEL`, `signoff-release-LEVEL` | a whole run that writes the level's figures into runs/signoff.csv (--record), or a release run (--release), even where a report stands |
| `make check-signoff-resume`, `check-signoff-resume-bad` | whether a level's sign-off report still stands (SIGNOFF_LEVEL), and its bad case |
| `make check-own`, `check-own-bad` | scan shift, outputs known after reset, flat timing and the targets sign-off does not measure, and their bad cases |
| `make check-bist-sweep`, `check-bist-sweep-bad` | memory BIST with a fault planted in each of the 43 macros in turn and at the edges of each macro type, one bench run each, and its bad case |
| `make coverage`, `coverage-bad` | line and branch coverage of the RTL under the testbench, and its bad case |
| `make check-floorplan`, `check-floorplan-all`, `check-floorplan-bad` | floorplan and scan targets |
| `make model`, `make model-faults` | the Murphi models, outside CI |

Set NUM for the thread count and CPUS for the cores that steps and sign-off runs are pinned to.
SIGNOFF_JOBS sets the sign-off command's jobs (2 by default, for the memory of a 47 GB machine). A stage
is redone only when the content of its inputs changes, and a level's sign-off run also when its last run
did not pass or stay open, so a call of `make signoff` that is cut short resumes at the level whose run
has not finished. Build results go to build/, which may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, which judges every level (configurations in
signoff/), the team's synthesis, layout, simulation and equivalence tools described in tools/README.rst,
OpenROAD (pictures, timing reads), KLayout (GDS), Verilator, Python 3 and, for `make model`, Debian's
rumur. The ASAP7 kit and its flow platform are read where they are installed.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, reference model, ClientHello generator, SRAM and cell models |
| tests/unit/ | unit benches of the top, lane, walker and infrastructure units |
| model/ | Murphi models of the reassembly messages and the lane pipeline |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and per-level scripts |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design files for the sign-off command |
| doc/ | specification, interface, design review, models, BIST and scan, integration notes |
| runs/ | run table and run records |
| scripts/ | the project's own checks and the landing script |
