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

The picture shows the top after routing in run r31 (commit 6f57eed): the four lanes in one row, the
staging banks below the middle of the row, the name store above it and the fuse square at the northeast
corner. Full-size pictures of both levels are in doc/images/.

## Status

The lane is **signed off**: its release run (`signoff run signoff/sni_lane.toml -j 5 --release`, run r33,
runs/r33_lane_release.rst) gave SIGNOFF PASS at commit 72a6fd9 on r27's lane layout, with the head's bench.

The top is **not signed off** and has no whole run. Its layout is run r31 (runs/r31_tree_balance.rst),
built from commit 6f57eed against r27's lane: the top's clock tree is balanced to the lanes' insertion
delay (Panaro-SNI specification, Tree balance) and takes run r29's denser grid. Flat timing passes in every
mode and corner on r31, where r29's tree had missed by 19.4 ps. The checks below ran on r31 with `--only`
and their own --out, or are the project's own. The top's whole run, which takes four to five hours
(runs/r27_signoff.rst, Where the time goes), is next run at the start of a session with the lane's
release report in place.

| level | run | verdict | time and memory |
|---|---|---|---|
| sni_lane | r33: `make signoff-release-sni_lane SIGNOFF_JOBS=5`, commit 72a6fd9 | **SIGNOFF PASS**: 29 checks pass; frozen, antenna, rebuilt, levels and faults not applicable | 2 h 7 min; the command's own process 15.8 GB; the machine at most 39.2 GB with the top's runs beside it |
| panaro_sni | r31: `--only ir,power` and `--only drc,lvs`, each with its own --out, at commit 3bbe3a5 | ir, power, drc and lvs pass | IR 43 min at two jobs; DRC and LVS 1 h 57 min at five jobs |

| target (requirements) | limit | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane +31.2 ps; top flow +10.4 ps; flat timing +10.3 ps (func and mbist, slow) | lane release run; r31 flow and hand-off flat timing | met (top's sign-off not run) |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +9.3 ps; top flow +9.5 ps; flat timing +9.5 ps (fast) | as above | met (top's sign-off not run) |
| routing | no router violations, routing check passes | 0 router violations at both levels; the lane's routing check passes | lane release run, r31 | met (top's check not run on r31) |
| DRC and LVS | no violation | lane 0 DRC violations on the 75 of 375 windows the check reads, LVS passes; top: DRC passes on the 594 of 2,967 windows the check reads, LVS passes (metal and vias traced to the pins, as ASAP7 has no LVS deck) | lane release run; top r31 `--only drc,lvs` | met |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | bench check, head's bench | met |
| latency | at most 20 cycles | 20 | as above | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | as above | met |
| BIST pass or fail per macro | 43 fail bits | 76 of 76 sweep cases; each of the 43 macros sets its own bit alone | own BIST sweep, a868735 | met |
| SRAM paths, collars included | slack >= 0 | worst setup +19.3 ps (fakeram7_256x256 address, slow), worst hold +19.5 ps (fakeregfile_128x64, fast); by type, mode and corner in Panaro-SNI BIST and scan | flat timing, r31 hand-off views (estimates: abstract SRAM models) | met |
| coverage | 90% of lines and branches | lane 99.86% and 99.77%; top passes (r27) | lane release run, r27 | met |
| mutants | 85% of 30, 70% of 20 in control | lane 29 of 30 and 20 of 20 (survivor 4, proved equivalent); top 27 of 30 and 19 of 20 (mutant check on the head's bench) | lane release run; top `--only mutants` | met |
| gate-level simulation | every run on both netlists | lane 24 of 24; top 24 of 24 (r27) | lane release run, r27 | met |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 377 to 378; block 252 chains of 368 to 378 (2.6%) | own scan shift check, r31 | met |
| scan shift through every chain | every flop shifts | 252 chains, 94,837 flops, pass | own scan shift check, r31 | met |
| scan wire | under 5% of routed signal wire | 13.67% (lane 8.97%, top 25.53%), chains and scan_en tree counted whole | own targets check, r34 | **missed** (signoff/pending) |
| outputs known after reset | no unknown control output | pass | own four-state check, r31 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% per rail together | lane 0.79% VDD, 0.69% VSS; top 1.31% VDD, 1.40% VSS (507.4 mW); together 2.10% and 2.09% | lane release run; top r31 `--only ir,power` | met |
| lane utilization | 53% | 53.0% at the floorplan, 56.0% routed | own targets check, r31 | met |
| outline | about 1.6 to 1; die area goals 36,400 and 294,000 um² | top 682.94 x 426.60 um (1.60, 291,340 um²); lane 145.15 x 249.21 um (36,173 um²) | r31 | met |
| channels between lanes | at most 12 um | 9.98 um | own targets check, r31 | met |
| SLVT share | at most 28% of cells | lane 13.0%, block 12.5% | own targets check, r31 | met |
| skew across the lane boundary | at most 44.5 ps, capture later than launch (hold side) | every lane pin, hold paths: 129.0 ps slow (slot_free_ctx), 72.2 ps fast (res_valid) | own targets check on r31's hand-off reports (runs/r31_tree_balance.rst) | **open** |
| cells | estimate 26,000 a lane, 15,000 at the top | 101,018 a lane, 24,410 at the top, at synthesis | r27 | open (stated) |

Open items:
- The top has no verdict: its whole run has not been made on r31, and no release run at the top.
- The skew across the lane boundary (signoff/pending). The bar applies where the capture clock is later
  than the launch clock, read on hold paths over every signal pin group of each lane. r27 read 80.4 ps
  (slow) and 58.1 ps (fast); the tree balance made it worse, because a lane's driver still changes after
  its boundary lines are aimed at it, and the register bus, BIST and reset groups are not on the lines.
  Run r32's attempt to move the lines with every change failed flat setup by 17.4 ps and was not kept
  (runs/r31_tree_balance.rst). Flat hold passes on every boundary path.
- Lane 3's branch of the tree keeps more wire than the top's tree, so its gap to the top's mean splits
  between the corners (-22.2 ps slow, +3.7 ps fast in flat timing on r31), and lane 0 came out 17.8 ps
  late at the slow corner in the ECO. Flat timing's reference sits 1.0 ps before the top's mean at the slow
  corner and 4.1 ps after it at the fast corner.
- Mutants: the top's check leaves 1, 6, 16 and 107. Mutants 6 and 16 are proved equivalent at module level;
  1 and 107 are argued equivalent from the RTL with probes in the twelve runs, which is no proof (Panaro-SNI
  verification, Top survivors of the landing checks). The lane leaves 4, which is proved equivalent.
- `make signoff` has not run through in one call from a clean checkout. The top's whole run alone takes
  four to five hours, so from a clean checkout it takes two sessions: the build, the lane's run and the
  own checks in one, and the top's run at the start of the next, which `make signoff` resumes.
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
