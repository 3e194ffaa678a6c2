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

The picture shows the top after routing in run r26 (commit 234b83b): the four lanes in one row, the
staging banks below the middle of the row, the name store above it and the fuse square at the northeast
corner. Full-size pictures of both levels are in doc/images/.

## Status

The design is **not signed off**. The head's layout is run r26 (runs/r26_integrated.rst): the lane from
commit c53f193 and the top from commit 234b83b. RTL freeze was declared at commit a1c793f, and the
changes since are listed in the specification (Panaro-SNI specification, RTL freeze).

What run r26 gives (runs/r26_integrated.rst):

- Flow: lane +24.3 ps setup and +9.5 ps hold, top +6.4 ps and +10.9 ps, 0 router violations at both
  levels. The top is 682.94 x 426.60 um (1.60 to 1, 291,340 um²), the lane 145.15 x 249.21 um.
- Own checks: flat timing passes in every mode and corner (setup +5.9 ps, hold +9.5 ps), and so do scan
  shift (252 chains), the reset check, the floorplan check at both levels and the BIST sweep (43 of 43
  macros). The targets check fails on the boundary skew at the slow corner (46.7 ps against 44.5).
- Lane, whole sign-off run (`signoff run signoff/sni_lane.toml -j 4 --record`): no verdict at landing. It started at 06:07 (a first run at five jobs beside the top's groups was stopped by the kernel for memory at 05:42) and had passed 21 checks at 08:00: lock, size, structure, design, crossings, equiv, lvs, placement, grid, bench, coverage, electrical, parasitics, slack (setup +31.2 ps, hold +9.3 ps), corners, rtl, macros, power, ir (0.79% VDD, 0.69% VSS), routing and gate-level simulation (24 of 24). Mutants, DRC, the clock, constraint and exception audits and the project checks were still running.
- Top, in groups with `--only` (each with its own --out): logic (size, structure, equiv, rtl, crossings) and function (design, bench 17 of 17, coverage, gate-level simulation 24 of 24, mutants 27 of 30 and 16 of 20) pass. In the timing group slack (setup +13.0 ps, hold +10.9 ps), electrical, parasitics and corners pass, and the audits had not ended at landing. Power passes (5 of 5, the top's own cells 35.7 mW) and ir passes: 0.70% on VDD and 0.67% on VSS. The decks group was stopped after 30 minutes to free memory, and the layout and project groups were not run on r26.
- The rtl check now passes at both levels. The register tables are packed arrays, so the check pairs
  every register by name (run r25), and the pending rows that called it a tool item are gone.

| target (requirements) | limit | measured | run and commit | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane +31.2 ps in every mode (sign-off); top +13.0 ps (sign-off, u_lane3/core_rst_n); flat timing +5.9 ps in func and mbist | r26 sign-off (lane whole run, top timing group); own flat timing, c53f193 / 234b83b | slack met at both levels; the top's audits open |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | lane +9.3 ps (FF); top +10.9 ps (FF); flat timing +9.5 ps | as above | slack met at both levels; the top's audits open |
| routing | no router violations, routing check passes | 0 router violations at both levels (r26); the lane's routing check passes (r26); top's routing check passed on r24 (0 of 51,052 nets open, 0 violations), not run on r26 | r26 flow; sign-off | met in the flow; checks open on r26 |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | top function group and lane bench check, r26 | met |
| latency | at most 20 cycles | 20 | as above | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench bist run, r26 | met |
| BIST pass or fail per macro | 43 fail bits | 76 of 76 sweep cases; each of the 43 macros sets its own bit alone, also at the first and last address and data bit of each macro type | own BIST sweep, a868735 | met |
| coverage | 90% of lines and branches | top 99.89% of lines, 99.82% of branches | top function group, r26 | met |
| mutants | 85% of 30, 70% of 20 in control | top 27 of 30 (90%), 16 of 20 (80%); lane 29 of 30, 19 of 20 in control on run r25's lane netlist (mutant check alone); r26's had not ended at landing | top function group; lane whole run, r26 | top met; lane met on r25 |
| gate-level simulation | every run on both netlists | top 24 of 24; lane 24 of 24 | as above | met |
| RTL against final netlist | every register pairs and matches | top 7,374 registers proved (logic group); lane 21,663 of 21,867 registers proved, 0 unpaired, the rest by random runs (rtl check passes) | r26 | met |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 377 to 378; block 252 chains of 368 to 378 (2.6%) | own scan shift check, r26 | met |
| scan shift through every chain | every flop shifts | 252 chains, 94,837 flops, pass | own scan shift check, r26 | met |
| scan wire | under 5% of routed signal wire | 4.47% (lane 4.86%, top 3.52%) | own targets check, r26 | met |
| outputs known after reset | no unknown control output | pass | own four-state check, r26 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% per rail together | lane 0.79% VDD, 0.69% VSS; top 0.70% VDD, 0.67% VSS; together 1.49% VDD, 1.36% VSS (added from the two runs' logs; the targets check reads the sum from the lane's report, which the running lane run had not written) | lane whole run and top ir group, r26 | met |
| lane utilization | 53% | 53.0% at the floorplan, 56.0% routed | r26, floorplan and targets checks | met |
| outline | about 1.6 to 1; die area goals 36,000 and 308,000 um² | top 682.94 x 426.60 um (1.60, 291,340 um²); lane 145.15 x 249.21 um (36,173 um² die) | r26, floorplan check | aspect and top area met; the lane's die is over its 36,000 um² goal (listed) |
| channels between lanes | at most 12 um | 9.98 um | own targets check, r26 | met |
| SLVT share | at most 28% of cells | lane 13.0%, top's own cells 7.8%, block 12.4% | own targets check, r26 | met |
| skew across the lane boundary | at most 44.5 ps | 39.4 ps fast, 46.7 ps slow | own targets check, r26 | open |
| cells | estimate 26,000 a lane, 15,000 at the top | 101,028 a lane, 24,410 at the top, at synthesis | r26 | open (stated) |

Open items:
- No whole sign-off run of the top has finished. The top was judged in groups with `--only`, each with its own
  folder, because the whole run of r22 and r23 was stopped by the kernel for memory, and on this machine
  the groups ran beside the lane's whole run. Groups not run on r26: decks (DRC and LVS), layout (routing, placement, macros, grid) and project (levels, goals, record). They passed on earlier layouts: DRC and LVS on r23, the routing check on r24.
- The skew across the lane boundary at the slow corner (46.7 ps against 44.5, signoff/pending).
- The lane's die area against its goal (36,173 um² against 36,000, signoff/pending).
- `make signoff` has not run through in one call, and no release run has been made (runs/r26_integrated.rst,
  Memory and time).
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

It runs the sign-off command's lock, design, bench and mutant checks at both levels, the coverage script and its
bad case, the lane through placement, the equivalence of its placed netlist, the floorplan and scan check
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
| `make signoff-sni_lane`, `signoff-panaro_sni` | one level's whole sign-off run with --record (runs/signoff.csv), after building what it reads; the top's also needs the lane's run. The report, build/signoff/LEVEL/report.json, is redone when the content of the level's inputs changes or when it is not a whole run that passed or is open |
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
