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

The picture shows one lane after routing in run r24 (runs/), from commit 700e7ae: the bank-0 register
files on the west edge, bank 1 on the east edge and the two valid maps at the centre. The routed top of
r24 is doc/images/panaro_sni_routed.png.

## Status

The design is **not signed off**. RTL freeze was declared at commit a1c793f. Four changes have followed
it, two for failing tests and two for setup misses of the top's name stream (Panaro-SNI specification,
RTL freeze). The head's layout is run r24 (commits 700e7ae and 4e5e44d): the lane is 239.22 um tall, so
that the top's outline is 698.9 x 436.3 um, 1.60 to 1. No sign-off run has been made on r24. The last
whole sign-off runs are of the earlier, 136 um lane: r19 for the lane (commit a89b08d) and r23 for the top
(commit 310beb8, with r19's lane).

- Run r24 (runs/r24_outline.rst), flow figures: lane +15.8 ps setup and +10.0 ps hold, top +6.7 ps and
  +10.3 ps, 0 router violations at both levels. The shift stage now also gives the output ports a 45 ps
  hold margin.
- Own checks on r24: flat timing passes in every mode and corner (setup +15.4 ps, hold +9.9 ps), and so do
  the floorplan check at both levels, scan shift (252 chains) and the reset check. The targets check
  passes everything but the skew across the lane boundary (57.2 ps fast, 79.7 ps slow, against 44.5) and
  the IR sum, which waits for the top's sign-off report. The boundary paths all capture later than they
  launch, so hold gains the skew.
- Lane, whole sign-off of r19 (signoff run signoff/sni_lane.toml -j 5 --record): SIGNOFF FAIL on rtl
  alone, open on mutants and size. The other 25 checks pass: setup +12.4 ps and hold +9.8 ps in every
  mode and corner, static IR drop 0.39% VDD and 0.55% VSS, DRC, LVS, routing, equivalence, gate-level
  simulation, power (118.1 mW), coverage, crossings and electrical.
  - rtl: 3,961 of 21,694 registers differ from the RTL. The check leaves registers unpaired that carry
    the same name in the RTL and in the netlist (u_walker.u_parse.flags_table[3][0]), all in the context
    tables, and so it is listed as a tool item. The own stand-in is the project's equivalence proof of
    the lane, which is decided equal on r24 (below), and the gate-level simulation of every testbench run.
  - mutants: the testbench now has sections for the survivors 10 and 11, and the lane's mutant check
    (--only mutants, on the head's testbench) catches 27 of 30 (90%) and 20 of 20 in control logic. The
    survivors 5, 22 and 23 are expected to change no port (Panaro-SNI verification, Weaknesses).
- Top, whole sign-off of r23 (signoff run signoff/panaro_sni.toml -j 6 --record, 19:39 to 01:00): the
  kernel stopped it at 01:00, when the sign-off command's own process held 30 GB and a timing run 19 GB
  of the machine's 47 GB, so it has no verdict. It had passed lock, size, structure, design, equivalence,
  bench (17 of 17), coverage, gate-level simulation (24 of 24), mutants, grid, LVS (7 of 7), power (5 of
  5), macros (15 of 15) and DRC (3 of 3). rtl is open on the listed tool item (1,311 of 7,224 registers,
  all fed from the name store's two-dimensional arrays). Of the timing reports written, function mode at
  the slow corner shows one miss of -0.7 ps, the clock gating check from seg_valid to
  u_seg_in.u_skid_gate's enable. r24's flat timing reads every core_clk end at +15.4 ps or better. The
  routing check had found 14 markers in two strips, M3 spacing and end-of-line keep-out at x = 53.0 um
  and M3 and M5 minimum width, each on a piece of a single wire. Where it was looked at (x = 53.0 um) the
  stream holds one 18 nm rectangle and no other M3 shape within 72 nm, and DRC on the stream passed. IR
  drop, slack, electrical, corners and routing did not finish. The top's run of r22 was stopped the same
  way, three hours in, so a whole top run does not fit this machine's memory and its remaining checks
  must run in groups (--only).
- Each known miss stands in signoff/pending or below.

| target (requirements) | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane: sign-off +12.4 ps in every mode and corner (r19); flow +15.8 ps (r24). Top: flow +6.7 ps (r24); flat timing +15.4 ps (r24) | lane sign-off of r19; run r24 and its flat timing | lane met at sign-off; r24 pending its sign-off |
| hold | slack >= 0 | lane: sign-off +9.8 ps (r19); flow +10.0 ps (r24). Top: flow +10.3 ps; flat timing +9.9 ps in every mode (r24) | as above | lane met at sign-off; r24 pending its sign-off |
| routing | no router violations | 0 at both levels (flow, r24); lane routing check passes (r19) | run r24; lane sign-off of r19 | met in the flow |
| throughput, workload run | 1000 beats per 1000 cycles | 1000 | bench check at sign-off | met |
| latency | at most 20 cycles | 20 | bench latency run | met |
| BIST length in simulation | at most 12,000 cycles | 5,138 (abstract SRAM models, an estimate) | bench bist run | met |
| BIST pass or fail per macro | 43 fail bits | a planted fault sets exactly its macro's bit | bench bist run; gate-level simulation at sign-off of r19 (lane) | met |
| coverage | 90% of lines and branches | 99.8% of lines, 99.9% of branches (own script on 00cdc67); sign-off's check passed on the lane of r19 | make coverage; sign-off | met |
| mutants | sign-off's bars (85% of 30, 14 of 20 in control) | lane 27 of 30 (90%), 20 of 20 in control (mutant check alone, head's bench); top: both bars met | sign-off | met |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 377 to 378; 252 chains of the block, 368 to 378 flops (within 2.6%) | own scan shift check on r24 | met |
| scan shift through every chain | every flop shifts | 252 chains, 94,841 flops, pass | own scan shift check on r24 | met |
| outputs known after reset | no unknown control output | pass | own four-state check on r24 | met |
| static IR drop | 1.0% lane, 2.0% top, 3% together | lane 0.39% VDD, 0.55% VSS (r19, 136 um lane); top: not yet reported | lane sign-off of r19 | lane met on r19; r24 not run |
| lane utilization | 53% | 53.1% at the floorplan, 56.7% routed | run r24 | met at the floorplan |
| outline aspect ratio | about 1.6 | 1.60 (698.9 x 436.3 um) | run r24, floorplan check | met in the flow |
| channels between lanes | at most 12 um | 9.97 to 10.02 um | floorplan check on r24 | met |
| SLVT share | at most 28% of cells | lane 15.8%, top's own cells 8.7%, block 15.1% | own targets check on r24 | met |
| scan wire share | under 5% | 4.90% of signal wire (lane 5.31%, top 3.84%) | own targets check on r24 | met, with little room |
| skew across the lane boundary | at most 44.5 ps | 57.2 ps at the fast corner, 79.7 ps at the slow, less the shared clock path's pessimism (capture later than launch on every path) | own targets check on r24, from flat timing | open |
| lanes' insertion delay against their views | within 8 ps of the views' range | inside 155.7 to 178.1 ps (fast) and 263.3 to 303.2 ps (slow) | own targets check on r24 | met |
| flat timing, every mode and corner | slack >= 0 | setup +15.4 ps, hold +9.9 ps | own flat timing check on r24 | met |
| cells | 26,000 a lane, 15,000 at the top | 99,087 a lane, 23,319 at the top (synthesis) | runs r19, r24 | open |

Testbench figures come from the sign-off command's bench check, which passes on the head's testbench at
both levels (lock, design and bench only: 15 of 15 items on the lane, 17 of 17 on the top). The locked
planned sizes (52,000 cells for the lane, 30,000 for the top) are twice the requirements' estimates, and
signoff/pending lists that as well. The project's equivalence proof of the lane, which CI runs on the
placed netlist, is now decided equal in two steps that meet at the synthesis netlist (tools/README.rst):
the RTL against the synthesis netlist, with the RTL's unknown values as don't-care (40 table reads can
pass the end of their table), and the synthesis netlist against the placed or final netlist, register by
register. Both steps passed on r24's placed and final netlists in under three minutes each. Sign-off's
own equivalence check (synthesis against final netlist) passed on the lane of r19 and on the top of r23.

runs/signoff.csv holds the figures that the lane's whole sign-off of r19 recorded (--record).

Main open items are:
- a whole sign-off run of r24 at both levels (the layout changed with the outline);
- the skew across the lane boundary (runs/r24_outline.rst);
- the rtl check's tool items at both levels, and the cell counts of both levels against the estimates;
- `make signoff` has not yet run through in one call.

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
with its bad case, and the early sign-off of both levels. A failing step that is listed in signoff/pending is reported as a listed miss.

Other targets:

| target | what it builds |
|---|---|
| `make sni_lane-synth`, `sni_lane-place`, `sni_lane-cts`, `sni_lane-route`, `sni_lane-eco`, `sni_lane-final` | one stage of the lane, each from the previous stage's database |
| `make sni_lane-views` | the lane's LEF abstract and Liberty views for the top |
| `make panaro_sni-synth` ... `panaro_sni-final` | the stages of the top, with `panaro_sni-shift` (shift-mode hold) between routing and the ECO |
| `make build/LEVEL/final.gds`, `build/LEVEL/STAGE.png` | GDS and pictures |
| `make handoff` | hand-off views of both levels from their routed databases (GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist, SDC of each mode) under build/handoff/LEVEL, then flat timing on them in every mode and corner (doc/integration.rst) |
| `make LEVEL-handoff`, `LEVEL-gds`, `LEVEL-lef`, `LEVEL-liberty`, `LEVEL-netlist`, `LEVEL-spef`, `LEVEL-sdc`, `handoff-flat-timing` | one level's hand-off views, one kind of view, or flat timing on the collected views |
| `make signoff` | both levels to GDS, the sign-off command on each with --record (runs/signoff.csv), the own checks, and runs/signoff_checks.csv (not yet run through in one call) |
| `make check-own`, `check-own-bad` | scan shift, outputs known after reset, flat timing and the targets sign-off does not measure, and their bad cases |
| `make check-bist-sweep`, `check-bist-sweep-bad` | memory BIST with a fault planted in each of the 43 macros in turn and at the edges of each macro type, one bench run each, and its bad case |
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
