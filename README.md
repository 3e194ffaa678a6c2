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

The picture shows one lane after routing in run r11 (runs/), from commit 4763a9c: the bank-0 register
files on the west edge, bank 1 on the east edge and the two valid maps at the centre. The routed top of
the same run is doc/images/panaro_sni_routed.png.

## Status

The design is **not signed off**, and RTL freeze has not been declared. Both levels reach GDS from the RTL
of commit b16fad5 (run r11, commit 4763a9c), but no whole sign-off run has been made at either level, and
the top's routed timing fails on scan paths that its layout constraints wrongly time at the core clock.
Each known miss stands in signoff/pending or below.

| target (requirements) | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane final +10.4 ps (flow timing); top final -734.6 ps, all on scan_en and scan_in paths to far lanes | run r11 | open: no sign-off timing on r11 |
| hold | slack >= 0 | lane final +9.7 ps, top +11.6 ps (flow timing); sign-off of r10's lane found mbist and shift misses of up to 31 ps, which r11's layout constraints now time | runs r10, r11 | open |
| routing | no router violations | lane 0; top 1 (M4 spacing between the back-to-back staging banks) | run r11 | open at the top |
| throughput, workload run | 1000 beats per 1000 cycles | 998 | testbench on b16fad5 | open |
| latency | at most 20 cycles | 20 | testbench on b16fad5 | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models) | testbench bist run | met |
| BIST pass or fail per macro | 43 fail bits | a planted fault sets exactly its macro's bit | testbench bist run, seed 2 | met |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches (own script, Verilator) | make coverage, working tree before b16fad5 | met by the own script; sign-off's coverage check not run |
| mutants | sign-off's bars | 22 of 30 caught (bar 85%), control draw 14 of 20, on a trial copy without the workload and reorder runs | sign-off mutants trial | open |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of about 370; the top's own 20 chains held 467 to 468 flops in the placed top checked before r11 | own targets check | open at the top |
| scan wire share | under 5% | lane 3.5% (own targets check on r10's lane) | own check | open for the block |
| lane utilization | 53% | 53.1% at the floorplan, 56.0% routed | run r11 | met at the floorplan |
| channels between lanes | at most 12 um | 10 um by the floorplan setting | run r11 | not measured on r11 |
| outline aspect ratio | about 1.6 | 3.5 (1,155.5 x 333.2 um) | run r11 | open |
| SLVT share | at most 28% of cells | lane 14.8%, top's own cells 11.3% (own check on r10's lane and the placed top) | own check | met where measured |
| static IR drop | 1.0% lane, 2.0% top, 3% together | not run | | open |
| cells | 26,000 a lane, 15,000 at the top | 99,433 a lane; top about 23,600 | run r11 | open |

Testbench figures come from the sign-off command's lock, design and bench checks on the RTL of b16fad5:
9 of 11 runs pass; workload (998) and reorder (a 16-cycle stall) fail and are listed. The locked planned
sizes (52,000 cells for the lane, 30,000 for the top) are twice the requirements' estimates; signoff/pending
lists that as well.

Main open items: the top's layout constraints must hold scan_en low and leave shift to its own mode before
the top's routed timing can be read; the staging banks need a gap for M4 spacing; no whole sign-off run of
either level (make signoff) has been made; the top's own scan chains exceed 400 flops; the walker and name
unit set the lane's size and the die's aspect ratio; the drain's context switch costs the last two beats
per thousand in the workload run; the equivalence proof of the lane is undecided.

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the lane through placement,
the equivalence of its placed netlist, the floorplan and scan check with its bad case, and the early
sign-off of both levels. A failing step that is listed in signoff/pending is reported as a listed miss.

Other targets:

| target | what it builds |
|---|---|
| `make sni_lane-synth`, `sni_lane-place`, `sni_lane-cts`, `sni_lane-route`, `sni_lane-eco`, `sni_lane-final` | one stage of the lane, each from the previous stage's database |
| `make sni_lane-views` | the lane's LEF abstract and Liberty views for the top |
| `make panaro_sni-synth` ... `panaro_sni-eco` | the stages of the top |
| `make build/LEVEL/final.gds`, `build/LEVEL/STAGE.png` | GDS and pictures |
| `make LEVEL-handoff`, `LEVEL-gds`, `LEVEL-lef`, `LEVEL-liberty`, `LEVEL-netlist`, `LEVEL-spef`, `LEVEL-sdc` | hand-off views, collected under build/handoff/LEVEL |
| `make signoff` | both levels to GDS, the sign-off command on each, the own checks, and runs/signoff.csv (not yet run through) |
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
