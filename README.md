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

The picture shows one lane after clock tree and routing in run r03 (runs/), made on a working tree before
the scan chains were sized: the bank-0 register files on the west edge, bank 1 on the east edge and the
two valid maps at the centre.

## Status

The design is **not signed off**, and RTL freeze has not been declared. The whole block is built at full
size: all RTL units, the 43 SRAMs, the testbench with its reference model, the protocol models, constraints
for the three modes at both levels, and a flow that takes the lane to a routed database and the top to
placement. Each miss stands in signoff/pending with its figure and cause.

| target (requirements) | limit | measured | source | state |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV, 25 ps uncertainty | slack >= 0 at 889 ps | lane placed +32.4 ps (r09; +20.4 ps in r06), after the clock tree +7.5 ps; top placed -220.4 ps (scan outputs only) | runs r09, r06, r07, r08 | open: no routed or sign-off timing |
| hold at the fast corner, 8 ps uncertainty | slack >= 0 | lane after the clock tree +10.0 ps (flow estimate) | run r07 | open: not timed at sign-off |
| routing | no router violations | lane: 1,493 violations left after detailed routing | run r07 | open |
| throughput, workload run | 1000 beats per 1000 cycles | 951 | testbench | open |
| latency, in-order segment end to first name word | at most 20 cycles | 26 | testbench | open |
| BIST length in simulation | at most 12,000 cycles | 5,138 (estimate: abstract SRAM models) | testbench bist run | met |
| BIST pass or fail per macro | 43 fail bits | a planted fault sets exactly its macro's bit | testbench bist run, seed 2 | met |
| scan chain length and balance | at most 400 flops, within 5% | lane 58 chains of 369 to 370; top 18 chains of 406 in r08, now 20 chains (about 365, not yet stitched) | runs r06, r08 | open at the top |
| scan wire share | under 5% of signal wire | not measured | | open |
| lane utilization | 53% | 53.0% at the floorplan, 55.3% placed | run r06 | met at the floorplan |
| channels between lanes | at most 12 um | 9.95 to 10.00 um | run r08 | met |
| outline aspect ratio | about 1.6 | 4.0 (1,123 x 282 um) | run r08 | open |
| SLVT share | at most 28% of cells | lane 13.8% of placed cells | run r06 | met in the lane |
| static IR drop | 1.0% lane, 2.0% top, 3% together | not run | | open |
| cells | 26,000 a lane, 15,000 at the top | 94,677 a lane; top about 20,000 | runs r06, r04 | open |

Runs r06 to r08 were made from commit ea71b98 and run r09 from commit 728d163, each in a clean clone by
the landing script and the stage targets; the landing script's last run on 728d163 ended with 9 steps
passed and the listed equivalence miss; r01 to r05 were made on working trees between commits (runs/runs.csv). Testbench figures come
from the commit that carries this README. The locked planned sizes (52,000 cells for the lane, 30,000 for
the top) are twice the requirements' estimates; signoff/pending lists that as well.

Main open items, in the order they block the rest: the walker and name unit are about 67,000 cells and take
14 cycles, which sets the lane's size, the die's aspect ratio and the latency miss; the workload, reorder and
contexts runs fail on lane behaviour (signoff/pending gives each cause); the lane's last routing left
1,493 violations; the equivalence proof of the placed lane stays undecided; the top has not been through
clock tree and routing, and no level has had a whole sign-off run.

Pictures of the lane placed in run r06 (doc/images/sni_lane_placed.png) and of the top placed in run r08
(doc/images/panaro_sni_placed.png) are committed beside the routed one.

## Building and testing

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels, the lane through placement,
the equivalence of its placed netlist, the floorplan and scan check with its bad case, and the early
sign-off of both levels. A failing step that is listed in signoff/pending is reported as a listed miss.

Other targets:

| target | what it builds |
|---|---|
| `make sni_lane-synth`, `sni_lane-place`, `sni_lane-cts`, `sni_lane-route`, `sni_lane-final`, `sni_lane-eco` | one stage of the lane, each from the previous stage's database |
| `make sni_lane-views` | the lane's LEF abstract and Liberty views for the top |
| `make panaro_sni-synth` ... `panaro_sni-eco` | the stages of the top |
| `make build/LEVEL/final.gds`, `build/LEVEL/STAGE.png` | GDS and pictures |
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
