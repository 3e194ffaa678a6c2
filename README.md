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

The picture shows one lane after routing in run r18 (runs/), whose lane is r17's layout from commit
b10f453: the bank-0 register files on the west edge, bank 1 on the east edge and the two valid maps at the
centre. The routed top of r18 is doc/images/panaro_sni_routed.png.

## Status

The design is **not signed off**. RTL freeze was declared at commit a1c793f, and two changes have
followed it, each for a failing test (Panaro-SNI specification, RTL freeze). The figures below come from
run r18, built from commit 9a03183 with the top's stream written by the stream script of commit 51f14ca.
r18's lane is the same layout as r17's (the same final DEF).

- Lane: a whole sign-off run of r18 was stopped after 2 h 12 min, before its mutants, rtl and record
  checks, to free memory for the top. Every other check passed, with setup +15.3 ps and hold +10.4 ps in
  every mode and corner, DRC and LVS included, except size (listed) and static IR drop (1.43% VDD and
  1.28% VSS against 1%).
- Lane IR drop: run r19 (commit a89b08d, the head's lane) adds M5 straps over the register files. Sign-off's
  ir then reads 0.39% VDD and 0.55% VSS, and its routing check passes. r19's lane has had no whole
  sign-off run, and the top has not been built with it.
- Top: r18 gates the top's own scan chains at their ports, keeps each clock mux single, balances the scan
  clock's fabric branch in shift mode and keeps the port buffers (runs/r18_shift_balance.rst). The flow
  ends at -5.5 ps setup on one endpoint and +8.7 ps hold. Its whole sign-off run of r18 (signoff run signoff/panaro_sni.toml -j 6 --record) started at 06:02. By 10:16 it had passed size, structure, design, equivalence, bench, coverage, gate simulation, placement, the power grid, DRC, LVS (with the lanes now drawn), electrical (every port buffered), corners and both mutant bars. slack passed 63 of 66 items: setup in function and BIST modes misses by 7.3 ps on one endpoint (name_ready to out_count[3]), and shift-mode hold at the fast corner by 10.3 ps on 15 endpoints. parasitics failed on 97 of 53,986 nets with no or partial parasitics, which has not been analysed. rtl is open (listed as a tool item). crossings failed on one crossing, the released core reset into the fabric clock, which was listed in the configuration after the run started (ee26019) and has not been checked since. Power, IR drop and routing had not reported, and the run had no verdict, when this was written. An earlier start of the same run was killed by the kernel for memory, after its LVS had shown that the lanes were empty in the top's stream, which commit 51f14ca mends.
- Each known miss stands in signoff/pending or below.

| target (requirements) | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane: sign-off +15.3 ps in every mode and corner (r18). Top: flow -5.5 ps, sign-off -7.3 ps, both on one endpoint in function and BIST modes (r18) | sign-off of r18 | lane met; top open |
| hold | slack >= 0 | lane: sign-off +10.4 ps (r18). Top: flow +8.7 ps, shift stage +5.7 ps; sign-off met in function and BIST modes, -10.3 ps in shift mode at the fast corner on 15 endpoints (r18) | sign-off of r18 | lane met; top open in shift mode |
| routing | no router violations | 0 at both levels | runs r18, r19 | met |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | bench at sign-off of r18 (both levels) | met |
| latency | at most 20 cycles | 20 | bench latency run | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench bist run | met |
| BIST pass or fail per macro | 43 fail bits | a planted fault sets exactly its macro's bit | bench bist run; gate-level simulation at sign-off of r18 (both levels) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.9% of branches (own script on cb79482); sign-off's check passed at both levels of r18 | make coverage; sign-off | met |
| mutants | sign-off's bars (85% of 30, 14 of 20 in control) | lane 24 of 30 (80%) at sign-off of r16, before the new sections; top: both bars met at sign-off of r18 | sign-off | open at the lane (not re-run) |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 377 to 378; top 20 of 365 to 366; 252 chains of the block within 3.6% | own scan shift check on r18 | met |
| scan shift through every chain | every flop shifts | 252 chains, 94,775 flops, pass | own scan shift check on r18 | met |
| outputs known after reset | no unknown control output | pass | own four-state check on r18 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% together | lane 1.43% VDD, 1.28% VSS (r18); 0.39% and 0.55% with r19's grid; top not yet reported | sign-off of r18 (lane, top) and r19 (lane, ir alone) | lane met by r19's grid, not yet at a whole run; top open |
| lane utilization | 53% | 53.0% at the floorplan, 56.5% routed | run r18 | met at the floorplan |
| outline aspect ratio | about 1.6 | 3.45 (1,149.1 x 333.2 um) | run r18 | open |
| channels between lanes | at most 12 um | 9.95 to 10.00 um | floorplan check on r18's placed top | met |
| SLVT share | at most 28% of cells | lane 14.8%, top's own cells 11.3% (r10 and an earlier top) | own target check on earlier runs | not measured on r18 |
| scan wire share | under 5% | lane 3.5% (r10) | own target check on earlier runs | not measured on r18 |
| cells | 26,000 a lane, 15,000 at the top | 99,097 a lane, 23,026 at the top (synthesis, r18) | run r18 | open |

Testbench figures come from the sign-off command's bench check: all 12 runs pass on commit 9a03183 at
both levels. The locked planned sizes (52,000 cells for the lane, 30,000 for the top) are twice the
requirements' estimates, and signoff/pending lists that as well. The equivalence proof of the placed lane
netlist in CI stays undecided within its budget and is a listed miss; sign-off's own equivalence check
passed at both levels of r18.

runs/signoff.csv holds the figures that the lane's sign-off of r16 recorded (--record); neither r18 run had
ended with a record when this was written.

Main open items: the lane's mutant score under sign-off with the new testbench sections, the lane's size
and the die's aspect ratio (the walker and name unit set both), a whole sign-off run of r19's lane and a
top built with it, the end of the top's sign-off run of r18, its setup miss of 7.3 ps on one endpoint, its shift-mode hold at the fast corner, its 97 nets without parasitics, the flat
timing check and the project's target check (make check-targets) on r18.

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
| `make panaro_sni-synth` ... `panaro_sni-final` | the stages of the top, with `panaro_sni-shift` (shift-mode hold) between routing and the ECO |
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
