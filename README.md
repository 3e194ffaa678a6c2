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

The picture shows the top after routing in run r37: the four lanes in one row, the staging banks below
the middle of the row, the name store above it and the fuse square at the northeast corner. Full-size
pictures of both levels are in doc/images/.

## Status

This release mends the walker's compression methods step, which cost a second cycle when a beat boundary
fell between the methods length and the extensions length, and the reordered-flow rate at CONTEXTS / 2
flows in flight, where opens waited for contexts held by the drain. The drain now takes closing contexts
first, and an open that finds no free context waits in a holding register while other flows' beats pass
it (Panaro-SNI specification, Contexts and Drain; design review row 39). The testbench prints each
sign-off figure as the worst of the cases and seeds its run holds. Both levels were laid out again as run
r37 (runs/r37_rate_latency.rst). **Neither level is signed off in this release.**

- **Lane:** its release run (r37, commit 3dfb533, 1 h 24 min) ends **SIGNOFF FAIL** on the record check alone: 28 checks pass, goals included (die area, the three rates and latency), and timed_endpoints (164,008) lies 3.4% from the figure in runs/signoff.csv, which the record run before it had not renewed (`--only` left out the check that gives it). That figure has since been renewed by a record run of its own (`--record --only constrained`), and the release run was not made again.
- **Top:** no whole run. Its layout (r37, against r37's lane) meets timing in its flow (+5.2 ps setup, +5.9 ps hold) and
  in the own flat timing check with sign-off parasitics in every mode (+3.9 ps setup at the slow corner, +5.3 ps hold at the fast), after an ECO that repairs the segment inputs' hold against an input 10 ps early. Its function group (lock, design, bench 17 of 17, mutants) passes on commit 8037257 and
  again on the final bench of commit 36981af (mutants 26 of 30 and 18 of 20), and its slack and electrical checks pass on r37 with the segment inputs' ECO (+7.1 ps setup, +5.2 ps hold,
  with the lane timed by its Liberty views). Its audits, routing, DRC, LVS, IR drop and the other checks of
  a whole run, and a --record run, were not made: the whole run takes four to five hours.
- Listed in signoff/pending: scan wire (13.83%), the skew across the lane boundary and the two planned
  cell counts.

| level | run | verdict | time and memory |
|---|---|---|---|
| sni_lane | r37: `signoff run signoff/sni_lane.toml --record --only bench,size,placement,routing,exceptions,slack,power`, own --out, commit 8037257 | 7 pass; runs/signoff.csv renewed for these checks | 67 min at five jobs |
| sni_lane | r37: `make signoff-release-sni_lane SIGNOFF_JOBS=5`, commit 3dfb533 | **SIGNOFF FAIL**: 28 pass; record fails on timed_endpoints alone; frozen, antenna, rebuilt, levels and faults not applicable | 1 h 24 min; the command's own process 17.0 GB |
| sni_lane | r37: `signoff run signoff/sni_lane.toml -j 4 --record --only constrained`, own --out, commit 5b5ec8a | constrained passes; timed_endpoints (164,008) renewed in runs/signoff.csv | 67 min |
| panaro_sni | r37: `signoff run signoff/panaro_sni.toml -j 2 --only lock,design,bench,mutants`, own --out, commit 8037257 | lock, design, bench and mutants pass (SIGNOFF PARTIAL) | 22 min at two jobs |
| sni_lane | r37: `signoff run signoff/sni_lane.toml -j 4 --only lock,design,bench,mutants`, own --out, final bench, commit 403740e | lock, design, bench (15 of 15) and mutants (29 of 30 with the other proved equivalent, 18 of 20) pass (SIGNOFF PARTIAL) | 15 min at four jobs |
| panaro_sni | r37: `signoff run signoff/panaro_sni.toml -j 4 --only lock,design,bench,mutants`, own --out, final bench, commit 36981af | lock, design, bench (17 of 17) and mutants (26 of 30, 18 of 20) pass (SIGNOFF PARTIAL) | 14 min at four jobs |
| panaro_sni | r37: `--only slack,electrical`, commit d24fb2f | slack (66 of 66) and electrical (19 of 19) pass (SIGNOFF PARTIAL) | 20 min at two jobs |

Every figure in the table below comes from run r37 (layout inputs of commit 75b5eb1, the top's ECO of
commit d24fb2f) unless the row says otherwise. Rates and latency are the worst over each run's cases and
its four seeded draws, on the bench of commit 36981af.

| target (requirements) | limit | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane +25.4 ps (sign-off); top +7.1 ps (sign-off slack check, lane as Liberty views), flow +5.2 ps, flat timing +3.9 ps (func, slow) | lane record run; top `--only slack`; own flat timing check | met (the top's slack check and the own flat timing check pass; the top's whole run was not made) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +9.6 ps (sign-off); top +5.2 ps (sign-off slack check), flat timing +5.3 ps (fast) | as above | met (the top's slack check and the own flat timing check pass; the top's whole run was not made) |
| routing | no router violations, routing check passes | 0 router violations at both levels; the lane's routing check passes | lane record run | met at the lane (top's check not run on r37) |
| DRC and LVS | no violation | lane: DRC and LVS pass in the release run (the check reads 75 of 375 windows; metal and vias traced to the pins, as ASAP7 has no LVS deck) | lane release run | met at the lane (top not run on r37) |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | workload run | met |
| throughput, in-order flows interleaved into one lane, padded in-order flows, long names into one lane | 1000 beats per 1000 cycles | 1000 and 1000 (figures inorder_beats_per_kcycle and long_name_beats_per_kcycle) | reorder and latency runs, four draws each | met |
| throughput, CONTEXTS / 2 reordered flows in flight into one lane | 1000 beats per 1000 cycles | 1000 (reorder_beats_per_kcycle), also 1000 at 12 contexts on seeds 1 to 4 | reorder run, four draws | met |
| latency | at most 20 cycles | 20 (worst of 32 random hellos, 8 closed flows, 48 long names and 99 fixed layouts) | latency run | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench | met |
| BIST pass or fail per macro | 43 fail bits | 76 of 76 sweep cases; each of the 43 macros sets its own bit alone | own BIST sweep, a868735 (not run again) | met at a868735 |
| coverage | 90% of lines and branches | lane run: lines 99.91%, branches 99.79% | lane release run | met at the lane |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 (the other proved equivalent) and 16 of 20 in the release run, 18 of 20 on the final bench (95 and 102 caught by the section drained partial row; survivors 90 and 97, equivalent at the ports); top 26 of 30 and 18 of 20 on the final bench (survivors 1, 2, 6, 16 and 105, equivalent at the ports; 90, one cell of the drain's close-order matrix, no test) | lane release run and lane function group of commit 403740e; top function group of commit 36981af | met; top survivor 90 has no test |
| gate-level simulation | every run on both netlists | lane 24 of 24 | lane release run | met at the lane (top not run on r37) |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 390 to 391; block 262 chains of 373 to 391 (4.6%) | own floorplan and scan shift checks | met |
| scan shift through every chain | every flop shifts | lane and top (262 chains) pass | own scan shift check | met |
| scan wire | under 5% of routed signal wire | 13.83% (lane 8.90%, top 25.36%), chains and scan_en tree counted whole | own targets check | **missed** (signoff/pending) |
| outputs known after reset | no unknown control output | 0 unknown samples | own four-state check | met |
| static IR drop | 1.0% lane, 2.0% top, 3% per rail together | lane 0.72% VDD, 0.70% VSS (120.0 mW) | lane release run (top not run on r37) | met at the lane (top not run on r37) |
| lane utilization | 53% | 53.0% at the floorplan, 55.8% routed | r37 | met |
| outline | about 1.6 to 1; die area goals 38,000 and 314,000 um² | top 701.95 x 440.37 um (1.59, 309,118 um²); lane 149.90 x 249.21 um (37,358 um²) | r37 | met |
| channels between lanes | at most 12 um | 9.98 um | own floorplan check | met |
| SLVT share | at most 28% of cells | lane 13.5%, top 16.1%, block 13.9% | own targets check | met |
| skew across the lane boundary | at most 44.5 ps, capture later than launch (hold side) | every lane pin, hold paths: 128.0 ps slow (disp_valid), 72.9 ps fast (res_ctx); lane registers behind core_rst_n and res_grant 18.1 and 17.5 ps outside the lane views' latency range (against 8); res_seq, which the top no longer reads, has no path | own targets check | **open** (signoff/pending) |
| cells | estimate 26,000 a lane, 15,000 at the top | 105,936 a lane, 33,512 at the top, at synthesis | r37 | open (stated) |

Open items:
- The top has no whole run, no release run and no --record run on r37.
- The lane's release run fails on the record check alone (timed_endpoints), whose figure was renewed after it; the release run was not made again.
- Scan wire counted whole is 13.83% on r37. Joining lane chains cannot help under the 400-flop limit; test
  compression in each lane with single-pass chains is the change the estimates point to, and it has not
  been made.
- The skew across the lane boundary (signoff/pending), where the name store's result buffers capture the
  lanes' result pins. The lane's res_seq output is no longer read by the top and has no path, which the
  boundary check also fails on.
- Mutants: the top's survivor 90 (one cell of the drain's close-order matrix in u_lane0, read as its clear
  condition) has no test on the final bench. The lane's release-run survivors 95 and 102 are caught since
  by a new section (18 of 20 on the final bench), and its 90 and 97 are equivalent by argument and
  probes, not by proof. The section close order of every pair runs on lane 0 alone.
- Protocol models: the drain's pick, load and prefetch registers and its round robin, the feed's holding
  register and a second open waiting behind a held one are not modelled, and pipeline_reorder takes 233 of
  its 300 s. No assertion watches a lane's result buffer for a transfer that arrives while it is full, and
  RESULT_CREDITS (lane) and RESULT_ENTRIES (store) are two parameters that must be set equal.
- The testbench's twelve runs take 40 to 48 s one after another on this machine's cores (the bench of
  commit 9412f72, before the model cases and the mutant sections, took 37.7 s on the core where that of
  commit 5b5ec8a took 45.8 s), over the 40 s the sign-off command asks
  for, and the contexts run ends at about 97 us of its 100 us watchdog.
- Very short flows into one lane (three beats each, four in flight) took 872 beats per 1000 cycles in a
  probe with the walker's repair alone (854 before it). They were not measured after the drain's changes,
  the cause was not shown, and no run of the testbench sends them. At
  12 contexts (not the built value) the reorder run's line-rate section stalls at the window limit.
- The fabric reset race at the request edge is told apart from the old RTL only by the infrastructure unit
  bench; the top-level testbench's section checks the outcome at the ports.
- `make signoff` has not run through in one call from a clean checkout.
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
