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

The picture shows the top after routing in run r39: the four lanes in one row, the staging banks below
the middle of the row, the name store above it and the fuse square at the northeast corner. Full-size
pictures of both levels are in doc/images/.

## Status

This release gates the lanes' three RTL assertions by a reset that has been seen, so that the top's
gate-level runs from the all-ones start no longer stop at the first clock edge. The name store's result
buffer registers are declared in each entry's own scope and the lane's scan chain count is repeated in the
top's package, so that the sign-off command's RTL reader takes both. The top's boundary lines end in one
clock driver for each cluster of at most 16 pins, and a line's root that climbs the tree with its lane
takes the lane driver's input again. The lane keeps its layout of run r37, since its netlist did not
change. The top was laid out again in run r39, and run r39 (runs/r39_signoff.rst) signs off both levels.
**Both levels end SIGNOFF OPEN: every check passes but goals, which is open on the short flows' rate
(pending), and at the top levels, which stays open while the lane is open. Neither level is signed off.**

- **Lane: SIGNOFF OPEN** in its whole record run (r39, commit 22458c6, 1 h 27 min at seven jobs). 27
  checks pass, and goals is open on the short flows' rate alone (820 beats per 1000 cycles against 1000,
  signoff/pending). Setup +25.4 ps, hold +9.6 ps, IR drop 0.72% and 0.70%, coverage 99.91% and 99.79%,
  mutants 29 of 30 and 18 of 20, gate-level 24 of 24.
- **Top: SIGNOFF OPEN** in its whole record run on layout r39d (r39, commit 40439bd, 1 h 50 min at eight
  jobs): 27 checks pass, goals is open on the short flows' rate, and levels is open because the lane's
  run is open. Setup +0.2 ps at the slow corner and hold +10.4 ps at the fast with the lane as Liberty
  views, clock slew 33.7 ps at most, IR drop 1.33% and 1.42% at 516.9 mW, coverage 99.93% and 99.84%,
  mutants 26 of 30 and 18 of 20, gate-level 24 of 24 from all four starts, rtl 6 of 6, DRC on 639 of
  3,195 windows, LVS and routing pass. The first layout of the run (r39a) failed electrical and slack,
  and two more layouts found the cause (runs/r39_signoff.rst).
- In-order flows of a few beats into one lane still miss one beat a cycle (820 beats per 1000 cycles for
  3-beat flows with four in flight). Mending it frees a context when its close enters the in-order queue,
  which changes the context table, the walker and the name unit (design review row 40). That change has
  not been made.
- Listed in signoff/pending: the short flows' rate at both levels, scan wire (13.81%), the skew across the
  lane boundary and the two planned cell counts.

| level | run | verdict | time and memory |
|---|---|---|---|
| sni_lane | r39: `signoff run signoff/sni_lane.toml -j 7 --record`, commit 22458c6 | **SIGNOFF OPEN**: 27 pass; goals open on bench_short_flow_beats_per_kcycle (820, pending); frozen, antenna, rebuilt, levels, faults and record not applicable; its 19 figures written to runs/signoff.csv, unchanged from run r38 | 1 h 27 min; the command's own process 15.4 GB |
| panaro_sni | r39: `signoff run signoff/panaro_sni.toml -j 8 --record`, layout r39d, commit 40439bd | **SIGNOFF OPEN**: 27 pass; goals open (short flows, pending) and levels open (the lane's run is open); frozen, antenna, rebuilt, faults and record not applicable; its 20 figures written to runs/signoff.csv | 1 h 50 min; the command's own process 22.9 GB |
| panaro_sni | r39: `make EQUIV_STAGE=final panaro_sni-equivalence`, commit 40439bd | the RTL equal to synth.v and synth.v equal to the final netlist, the lanes as boxes (both EQUIVALENT) | under 1 min |
| both | r39: `.ci/run` at commit c887bdf, six cores, empty HOME | 14 of 14 steps pass | 49 min |

Earlier runs are in runs/r38_signoff.rst and runs/r37_rate_latency.rst.

Every figure in the table below comes from the lane's layout of run r37 (layout inputs of commit 75b5eb1),
the top's layout r39d of run r39 (commit 40439bd) and the sign-off runs of run r39 unless the row says
otherwise. Rates and latency are the worst over each run's cases and its four seeded draws.

| target (requirements) | limit | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane +25.4 ps, top +0.2 ps (sign-off, the lane as Liberty views); flat timing of the top +8.7 ps (func, slow) | lane and top whole runs (r39); own flat timing check (r39) | met |
| clock slew (sign-off clocks check) | at most 60 ps at the typical corner | lane passes; top 33.7 ps at most over every register clock pin | lane and top whole runs | met |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +9.6 ps, top +10.4 ps (sign-off); flat timing of the top +9.6 ps (fast) | as above | met |
| routing | no router violations, routing check passes | 0 router violations at both levels; the routing check passes at both | lane and top whole runs | met |
| DRC and LVS | no violation | DRC passes at both levels (the lane's check reads 75 of 375 windows, the top's 639 of 3,195); LVS passes at both (metal and vias traced to the pins, as ASAP7 has no LVS deck) | lane and top whole runs | met on the windows read |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | workload run | met |
| throughput, in-order flows interleaved into one lane, padded in-order flows, long names into one lane | 1000 beats per 1000 cycles | 1000 and 1000 (figures inorder_beats_per_kcycle and long_name_beats_per_kcycle) | reorder and latency runs, four draws each | met |
| throughput, CONTEXTS / 2 reordered flows in flight into one lane | 1000 beats per 1000 cycles | 1000 (reorder_beats_per_kcycle), also 1000 at 12 contexts on seeds 1 to 4 | reorder run, four draws | met |
| throughput, short in-order flows (3, 4 and 6 beats, four in flight) into one lane | 1000 beats per 1000 cycles | 820 at seed 1 (3-beat flows; 4-beat 934, 6-beat 1000), 797 with the run at seed 3; a longer probe gave 990 for 6-beat and 1000 for 10-beat flows | reorder run, four draws | **missed** (signoff/pending; design review row 40) |
| latency | at most 20 cycles | 20 (worst of 32 random hellos, 8 closed flows, 48 long names and 99 fixed layouts) | latency run | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench | met |
| BIST pass or fail per macro | 43 fail bits | 76 of 76 sweep cases; each of the 43 macros sets its own bit alone | own BIST sweep, a868735 (not run again) | met at a868735 |
| coverage | 90% of lines and branches | lane run: lines 99.91%, branches 99.79%; top: 99.93% and 99.84% | lane and top whole runs | met |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 (the other proved equivalent) and 18 of 20 (survivors 90 and 97, equivalent at the ports); top 26 of 30 (survivors 1, 2, 6 and 16, as in run r38) and 18 of 20 (survivors 93, a name store head load stuck at 1 in lane 3's bus, and 105) | lane and top whole runs | met |
| gate-level simulation | every run on both netlists | lane 24 of 24; top 24 of 24 items, each from the three random starts and from all ones, on both netlists | lane and top whole runs | met |
| RTL against the final netlist | proved equal | lane 7 of 7 items; top 6 of 6 items (101 outputs, 11,214 registers, 2,519 macro inputs proved equal) | lane and top whole runs | met |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 390 to 391; block 262 chains of 373 to 391 (4.6%) | own floorplan and scan shift checks | met |
| scan shift through every chain | every flop shifts | lane (58 chains) and top (262 chains) pass | own scan shift check | met |
| scan wire | under 5% of routed signal wire | 13.81% (lane 8.90%, top 25.81%), chains and scan_en tree counted whole | own targets check | **missed** (signoff/pending) |
| outputs known after reset | no unknown control output | 0 unknown samples | own four-state check | met |
| static IR drop | 1.0% lane, 2.0% top, 3% per rail together | lane 0.72% VDD, 0.70% VSS (120.0 mW); top 1.33% VDD, 1.42% VSS (516.9 mW); 2.14% together | lane and top whole runs | met |
| lane utilization | 53% | 53.0% at the floorplan, 55.8% routed | r37 | met |
| outline | about 1.6 to 1; die area goals 38,000 and 314,000 um² | top 701.95 x 440.37 um (1.59, 309,118 um²); lane 149.90 x 249.21 um (37,358 um²) | r37, r39 | met |
| channels between lanes | at most 12 um | 9.98 um | own floorplan check | met |
| SLVT share | at most 28% of cells | lane 13.5%, top 8.6%, block 12.9% | own targets check | met |
| skew across the lane boundary | at most 44.5 ps, capture later than launch (hold side) | every lane pin, hold paths: 121.7 ps slow and 91.8 ps fast (res_meta of lane 3); lane registers behind disp_data and res_grant 18.6 and 17.4 ps outside the lane views' latency range (against 8); res_seq, which the top no longer reads, has no path | own targets check | **open** (signoff/pending) |
| cells | estimate 26,000 a lane, 15,000 at the top | 105,936 a lane, 33,512 at the top, at synthesis | r37, r39 | open (stated) |

Open items:
- In-order flows of a few beats into one lane miss one beat a cycle: 820 beats per 1000 cycles for 3-beat
  flows and 934 for 4-beat flows with four in flight (reorder run, short flows; goal pending at both
  levels). A context stays taken about 19 cycles after its close, held by the walker's per-context tables,
  the name unit's partial word and the name store's owned word. More contexts do not mend it, since the
  bound on flows in flight grows with them. The change that frees a context when its close enters the
  in-order queue (design review row 40) has not been made.
- The top's setup slack in sign-off is +0.2 ps at the slow corner (flow +2.9 ps, flat timing +8.7 ps).
  The top's mutant 93 of this run (u_name_store.g_bus[3].load stuck at 1) survives, as a new draw of the
  changed name store; no section has been written for it yet.
- The top has no release run, and `make signoff` has not run through in one call from a clean checkout.
- In the cycle of its close a context is picked ahead of contexts that closed before it (Panaro-SNI
  specification, Drain), so two records can leave a cycle out of close order. A probe showed it; no run
  checks the order in that cycle.
- Scan wire counted whole is 13.81% on run r39's layouts. Joining lane chains cannot help under the 400-flop limit; test
  compression in each lane with single-pass chains is the change the estimates point to, and it has not
  been made.
- The skew across the lane boundary (signoff/pending), where the name store's result buffers capture the
  lanes' result pins. The lane's res_seq output is no longer read by the top and has no path, which the
  boundary check also fails on.
- Mutants: the section close pair back to back catches the top's mutant 90 of run r38 (cell (1, 2) of
  u_lane0's close-order matrix, its clear condition inverted); the same change in other cells of that
  matrix, and in lanes 1 to 3, is not reached by any section. The lane's survivors 90 and 97 are
  equivalent by argument and probes, not by proof.
- Protocol models: the drain's pick, load and prefetch registers and its round robin, the feed's holding
  register and a second open waiting behind a held one are not modelled, and pipeline_reorder takes 233 of
  its 300 s. No assertion watches a lane's result buffer for a transfer that arrives while it is full, and
  RESULT_CREDITS (lane) and RESULT_ENTRIES (store) are two parameters that must be set equal.
- The testbench's twelve runs took 45.4 s one after another on one core of this machine beside a sign-off
  run (commit 5217062), over the 40 s the sign-off command asks for, and the contexts run ends at about
  97 us of its 100 us watchdog. The short flows section's guard against a stalled stream has not been seen
  to fail.
- At 12 contexts (not the built value) the reorder run's line-rate section stalls at the window limit.
- The fabric reset race at the request edge is told apart from the old RTL only by the infrastructure unit
  bench; the top-level testbench's section checks the outcome at the ports.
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
script and its bad case, the lane through placement, the equivalence of its placed netlist, the floorplan
and scan check
with its bad case, the bad case of the sign-off resume check, and the early sign-off of both levels. A
failing step that is listed in signoff/pending is reported as a listed miss.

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
