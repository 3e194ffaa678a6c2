# Panaro-SNI

Panaro-SNI is the TLS ClientHello reassembler and SNI extractor of a firewall ASIC, built in ASAP7 for a
1.125 GHz core clock. It takes the handshake segments of new TLS flows on a 256-bit valid/ready stream,
stages them in two 256x256 SRAMs, dispatches them by flow handle to four identical reassembly lanes
(sni_lane, a hardened partition placed four times), rebuilds each flow's byte stream in an 8 KB window per
lane, walks the TLS records of the ClientHello and sends the host name, with a flag for an encrypted
ClientHello, on a 64-bit stream to the policy engine. Configuration, counters and memory BIST are reached
over AHB-Lite on a 500 MHz fabric clock. The specification is doc/spec.rst, and what is seen at the ports
and registers is in doc/interface.rst.

![sni_lane after routing](doc/images/sni_lane_routed.png)

The picture shows one lane after routing in run r17 (runs/), from commit b10f453: the bank-0 register
files on the west edge, bank 1 on the east edge and the two valid maps at the centre. The routed top of
the same run is doc/images/panaro_sni_routed.png.

## Status

The design is **not signed off**. RTL freeze was declared at commit a1c793f, and two changes have
followed it, each for a failing test (Panaro-SNI specification, RTL freeze). Both levels reach GDS with
no router violations and positive flow slack in run r17, from commit b10f453, the current RTL. The lane
has had one whole sign-off run, on run r16 (commit 2d36299, whose RTL differs from the current RTL by one
line of the walker's record table), which failed on IR drop and on two faults of the project's own
configuration and models that were mended after it. The top's whole sign-off run on r17 was still running when this was written (DRC, LVS and routing not yet reported). Of its checks reported, size, design, equiv, bench, coverage, gatesim, mutants' bars, placement, power, parasitics, corners and grid passed, and structure, rtl, crossings, electrical and slack failed, as listed in signoff/pending and runs/r17_record_table_fix.rst. On r17's lane, sign-off's slack, corners, electrical, clocks and gate simulation passed in a partial run. Each known miss stands in
signoff/pending or below.

| target (requirements) | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane: sign-off +3.2 ps in every mode and corner (r16); flow +11.0 ps (r17). Top: flow +0.6 ps (r17); top sign-off of r17: the scan ports, timed at the core clock in function and BIST modes, miss by up to 751.7 ps | sign-off of r16 (lane) and r17 (top); runs r16, r17 | lane met at sign-off (r16, and r17 in a partial run); top open (scan port budgets) |
| hold | slack >= 0 | lane: sign-off +10.1 ps (r16); flow +10.4 ps (r17). Top: flow +8.8 ps (r17); top sign-off of r17: shift mode misses by up to 560.1 ps at outputs and 182.0 ps inside | as above | lane met at sign-off (r16) |
| routing | no router violations | 0 at both levels | run r17 | met |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | bench at sign-off of r16; bench on b10f453 | met |
| latency | at most 20 cycles | 20 | bench latency run | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench bist run | met |
| BIST pass or fail per macro | 43 fail bits | a planted fault sets exactly its macro's bit | bench bist run, seed 2 | met in RTL simulation; gate-level passed at sign-off on r17's lane and at the top |
| coverage | 90% of lines and branches | 99.8% of lines, 99.9% of branches (own script); sign-off's check passed on r17's lane and at the top | make coverage on cb79482; sign-off | met by the own script |
| mutants | sign-off's bars (85% of 30, 14 of 20 in control) | lane 24 of 30 (80%) at sign-off of r16; top: meets both bars at sign-off of r17 | sign-off | open at the lane |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 377 to 378; top 20 of 365 to 366; 252 chains of the block within 3.6% | own scan shift check on r17 | met |
| scan shift through every chain | every flop shifts | 252 chains, 94,775 flops, pass | own scan shift check on r17 | met |
| outputs known after reset | no unknown control output | pass | own four-state check on r17 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% together | lane 1.55% (VDD), 1.33% (VSS) at the centre valid maps; top not yet reported | sign-off of r16 (lane) | open |
| lane utilization | 53% | 53.0% at the floorplan, 56.5% routed | run r17 | met at the floorplan |
| outline aspect ratio | about 1.6 | 3.45 (1,149.1 x 333.2 um) | run r17 | open |
| channels between lanes | at most 12 um | 10 um by the floorplan setting | flow setting | not measured on r17 |
| SLVT share | at most 28% of cells | lane 14.8%, top's own cells 11.3% | own check on r10's lane and an earlier placed top | not measured on r17 |
| scan wire share | under 5% | lane 3.5% | own check on r10's lane | not measured on r17 |
| cells | 26,000 a lane, 15,000 at the top | 99,097 a lane, 23,026 at the top (synthesis, r17) | run r17 | open |

Testbench figures come from the sign-off command's lock, design and bench checks: all 12 runs pass on
commit b10f453. The locked planned sizes (52,000 cells for the lane, 30,000 for the top) are twice the
requirements' estimates, and signoff/pending lists that as well. The equivalence proof of the placed lane
netlist in CI stays undecided within its budget and is a listed miss; sign-off's own equivalence check
passed on r16's lane.

runs/signoff.csv holds the figures that the lane's sign-off of r16 recorded (--record); the top's run of r17
had not ended, so its figures are not in it.

Main open items: the lane's IR drop at its centre macros, the lane's mutant score, the lane's size and the
die's aspect ratio (the walker and name unit set both), the top's scan port budgets and shift-mode hold at sign-off, the top's unlisted crossings and unbuffered AHB inputs, the top's DRC and LVS, a whole sign-off run of the lane on the
current RTL, the flat timing check, which in function mode on r17 repeats the top's scan output misses (-751.6 ps,
hold met) and has not run in the mbist and shift modes, and the project's target check (make check-targets).

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the coverage script and its
bad case, the lane through placement, the equivalence of its placed netlist, the floorplan and scan check
with its bad case, and the early sign-off of both levels. A failing step that is listed in signoff/pending is reported as a listed miss.

Other targets:

| target | what it builds |
|---|---|
| `make sni_lane-synth`, `sni_lane-place`, `sni_lane-cts`, `sni_lane-route`, `sni_lane-eco`, `sni_lane-final` | one stage of the lane, each from the previous stage's database |
| `make sni_lane-views` | the lane's LEF abstract and Liberty views for the top |
| `make panaro_sni-synth` ... `panaro_sni-eco` | the stages of the top |
| `make build/LEVEL/final.gds`, `build/LEVEL/STAGE.png` | GDS and pictures |
| `make LEVEL-handoff`, `LEVEL-gds`, `LEVEL-lef`, `LEVEL-liberty`, `LEVEL-netlist`, `LEVEL-spef`, `LEVEL-sdc` | hand-off views, collected under build/handoff/LEVEL |
| `make signoff` | both levels to GDS, the sign-off command on each with --record (runs/signoff.csv), the own checks, and runs/signoff_checks.csv (not yet run through in one call) |
| `make check-own`, `check-own-bad` | scan shift, outputs known after reset, flat timing and the targets sign-off does not measure, and their bad cases |
| `make coverage`, `coverage-bad` | line and branch coverage of the RTL under the testbench, and its bad case |
| `make check-floorplan`, `check-floorplan-all`, `check-floorplan-bad` | floorplan and scan targets |
| `make model`, `make model-faults` | the Murphi models, outside CI |

Set NUM for the thread count; a stage is redone only when the content of its inputs changes. Build
results go to build/, which may be a link to a cache folder.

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
