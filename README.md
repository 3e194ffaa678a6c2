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

The picture shows one lane after routing in run r19 (runs/), from commit a89b08d: the bank-0 register
files on the west edge, bank 1 on the east edge, the two valid maps at the centre, and the M5 straps over
the register files. The routed top of r22 is doc/images/panaro_sni_routed.png.

## Status

The design is **not signed off**. RTL freeze was declared at commit a1c793f. Four changes have followed
it, two for failing tests and two for setup misses of the top's name stream (Panaro-SNI specification,
RTL freeze). The figures below come from run r19 for the lane (commit a89b08d; the head's lane rebuilds to
the same final DEF) and run r22 for the top (commit 00cdc67, with r19's lane).

- Lane, whole sign-off of r19 (signoff run signoff/sni_lane.toml -j 5 --record, 11:10 to 14:00):
  SIGNOFF FAIL on rtl alone, open on mutants and size (both listed). The other 25 checks pass: setup
  +12.4 ps and hold +9.8 ps in every mode and corner, static IR drop 0.39% VDD and 0.55% VSS, DRC, LVS,
  routing, equivalence, gate-level simulation, power (118.1 mW), coverage, crossings and electrical.
  - rtl: 3,961 of 21,694 registers differ from the RTL. The check leaves registers unpaired that carry
    the same name in the RTL and in the netlist (u_walker.u_parse.flags_table[3][0]), all in the context
    tables, and so it is listed as a tool item. The own stand-in is the gate-level simulation of every
    testbench run on the final netlist, which passed. No check proves the two equal.
  - mutants: 25 of 30 (83.3%) against 85%, with the testbench sections for earlier survivors (24 of 30
    before). Survivors 5, 10, 11, 22 and 23 are listed.
- Top, run r22 (runs/r20_r22_name_stream.rst): the fixes for r18's sign-off misses are in.
  - The scan port gates are named without brackets, which had left 97 nets without parasitics.
  - Shift hold has a 25 ps margin on fabric-to-core ends.
  - The name output has a skid register, so name_ready reaches only one flag.
  - The ECO has a 5 ps setup margin.
  - The flow ends at +5.3 ps setup and +11.0 ps hold, with 0 router violations.
  - The whole sign-off run of r22 (signoff run signoff/panaro_sni.toml -j 6 --record) started at 14:00
    and had no verdict at 17:41. By then it had passed lock, size, structure, design, bench, equivalence,
    coverage, gate simulation, mutants (both bars), placement, grid, crossings (11 of 11) and power (5 of
    5, now that every net has parasitics). rtl is open (a listed tool item). The timing reports that were
    written by then (function and BIST at the fast corner, BIST at the typical corner) show no violated
    path. IR drop, LVS, DRC, parasitics, slack, electrical, corners and routing were still running.
- Own checks on r22 (runs/r20_r22_name_stream.rst): scan shift (252 chains) and the four-state reset
  check pass. The floorplan check fails only on the listed outline. Flat timing fails in shift mode at the
  fast corner, and check-targets fails on skew and insertion delay across the lane boundary. Run r23 (commit
  310beb8, the head) applies the shift stage's crossing margin to every fabric register; in r22 it had
  missed each register with a bracket in its name. Flat timing of r23 fails only on output ports in shift
  mode: the flat check counts their budget from the mean arrival over the lanes' registers too. r23 has
  had no sign-off run.
- The top's sign-off of r18 (commit 9a03183) ended without a verdict. Its misses, and their causes, are
  recorded in runs/r20_r22_name_stream.rst.
- Each known miss stands in signoff/pending or below.

| target (requirements) | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane: sign-off +12.4 ps in every mode and corner (r19). Top: flow +5.3 ps (r22); sign-off of r18 -7.3 ps on the name stream, since fixed | lane sign-off of r19; top flow of r22 | lane met; top pending its sign-off |
| hold | slack >= 0 | lane: sign-off +9.8 ps (r19). Top: flow +11.0 ps (r22); sign-off of r18 -10.3 ps in shift mode at the fast corner, since fixed | lane sign-off of r19; top flow of r22 | lane met; top pending its sign-off |
| routing | no router violations | 0 at both levels (flow); lane routing check passes (r19) | runs r19, r22; lane sign-off of r19 | met in the flow |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | bench at sign-off (lane r19, top on 57767c3) | met |
| latency | at most 20 cycles | 20 | bench latency run | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench bist run | met |
| BIST pass or fail per macro | 43 fail bits | a planted fault sets exactly its macro's bit | bench bist run; gate-level simulation at sign-off of r19 (lane) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.9% of branches (own script on 00cdc67); sign-off's check passed on the lane of r19 | make coverage; sign-off | met |
| mutants | sign-off's bars (85% of 30, 14 of 20 in control) | lane 25 of 30 (83.3%) at sign-off of r19; top: both bars met at sign-off of r18 | sign-off | open at the lane (listed) |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 377 to 378; 252 chains of the block, 368 to 378 flops (within 2.7%) | own scan shift check on r22 | met |
| scan shift through every chain | every flop shifts | 252 chains, 94,841 flops, pass | own scan shift check on r22 | met |
| outputs known after reset | no unknown control output | pass | own four-state check on r22 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% together | lane 0.39% VDD, 0.55% VSS (r19); top pending its sign-off | lane sign-off of r19 | lane met; top pending |
| lane utilization | 53% | 53.0% at the floorplan, 56.5% routed | run r19 | met at the floorplan |
| outline aspect ratio | about 1.6 | 3.45 (1,149.1 x 333.2 um) | run r22 | open |
| channels between lanes | at most 12 um | 9.95 to 10.00 um | floorplan check on r22's placed top | met |
| SLVT share | at most 28% of cells | lane 13.8%, top's own cells 19.8%, block 14.5% | own target check on r22 | met |
| scan wire share | under 5% | 3.50% of signal wire (lane 3.79%, top 2.89%) | own target check on r22 | met |
| skew across the lane boundary | at most 44.5 ps | 196.9 ps at the slow corner, 136.3 ps at the fast (u_lane0's u_name.res_data[144] to the name store's bus register) | own target check on r22, from flat timing | open |
| lanes' insertion delay against their views | within 8 ps | -24.9 ps (slow), -16.7 ps (fast) | own target check on r22 | open |
| flat timing, every mode and corner | slack >= 0 | function and BIST pass (setup +1.0 ps, hold +9.7 ps); shift at the fast corner -13.1 ps on output ports and -6.5 ps on u_regs.access_addr[9] (r22); r23: output ports alone, -13.1 ps | own flat timing check on r22 and r23 | open |
| cells | 26,000 a lane, 15,000 at the top | 99,087 a lane, 23,247 at the top (synthesis, r19 and r22) | runs r19, r22 | open |

Testbench figures come from the sign-off command's bench check. All runs pass on the lane of r19 (commit
a89b08d) and on the top of commit 57767c3. The locked planned sizes (52,000 cells for the lane, 30,000 for
the top) are twice the requirements' estimates, and signoff/pending lists that as well. The equivalence
proof of the placed lane netlist in CI stays undecided within its budget, and this is a listed miss.
Sign-off's own equivalence check (synthesis against final netlist) passed on the lane of r19.

runs/signoff.csv holds the figures that the lane's whole sign-off of r19 recorded (--record).

Main open items are:
- the top's whole sign-off of r22;
- the top's shift-mode hold at the fast corner in flat timing (output ports, -13.1 ps), the skew and
  insertion delay across the lane boundary, and the IR drop sum (which waits for the top's report);
- a sign-off run of r23, the head's top, which mends the crossing hold that flat timing found in r22;
- the lane's rtl check (a tool item), its mutant score and its size;
- the die's aspect ratio (the walker and name unit set both the size and the ratio).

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
