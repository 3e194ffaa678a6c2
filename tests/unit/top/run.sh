#!/bin/sh
# builds and runs the unit tests of the top level's datapath in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/top}
mkdir -p "$out"
cd "$root"

flags="--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique -j 4"
gate="rtl/sni_clock_gate.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/models/INVx1_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv"

build() {
  name=$1
  bench=$2
  lane_package=$3
  shift 3
  if ! verilator $flags --top-module ${bench}_tb -Mdir "$out/$name" -o ${bench}_tb \
      $lane_package rtl/sni_pkg.sv $gate "$@" tests/unit/top/${bench}_tb.sv > "$out/${name}_build.log" 2>&1; then
    echo "FAIL  build of $name (see $out/${name}_build.log)"
    exit 1
  fi
}

build seg_in seg_in rtl/sni_lane_pkg.sv rtl/sni_seg_in.sv
names_files="rtl/sni_name_store.sv rtl/sni_name_out.sv rtl/sni_sram_64x256.sv tb/models/fakeram7_64x256.sv"
build names names rtl/sni_lane_pkg.sv $names_files

# the name store at the smallest and largest context counts
for contexts in 6 12; do
  sed "s/localparam int CONTEXTS = [0-9]*;/localparam int CONTEXTS = $contexts;/" rtl/sni_lane_pkg.sv > "$out/sni_lane_pkg_$contexts.sv"
  build names_$contexts names "$out/sni_lane_pkg_$contexts.sv" $names_files
  build stage_$contexts stage "$out/sni_lane_pkg_$contexts.sv" rtl/sni_seg_in.sv rtl/sni_stage.sv rtl/sni_dispatch.sv rtl/sni_sram_256x256.sv tb/models/fakeram7_256x256.sv
done
build stage stage rtl/sni_lane_pkg.sv rtl/sni_seg_in.sv rtl/sni_stage.sv rtl/sni_dispatch.sv rtl/sni_sram_256x256.sv tb/models/fakeram7_256x256.sv

# the whole top level, with a test double in place of each lane
build top top rtl/sni_lane_pkg.sv rtl/panaro_sni.sv rtl/sni_seg_in.sv rtl/sni_stage.sv rtl/sni_dispatch.sv \
  rtl/sni_name_store.sv rtl/sni_name_out.sv rtl/sni_clk_rst.sv rtl/sni_clock_mux.sv rtl/sni_reset_sync.sv \
  rtl/sni_sync.sv rtl/sni_ahb.sv rtl/sni_regs.sv rtl/sni_bist.sv rtl/sni_sram_256x256.sv rtl/sni_sram_64x256.sv \
  tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv tests/unit/top/lane_double.sv

status=0
run() {
  name=$1
  shift
  "$@" +verilator+rand+reset+2 > "$out/$name.log" 2>&1 || true
  if grep -q "^TEST PASS" "$out/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $out/$name.log)"
    status=1
  fi
  grep -E "^(accepted|records)" "$out/$name.log" | sed 's/^/      /' || true
}

run seg_in_mixed "$out/seg_in/seg_in_tb" +seed=1
run seg_in_full_rate "$out/seg_in/seg_in_tb" +seed=2 +stall=0 +hold=0 +valid=100
run seg_in_stalls "$out/seg_in/seg_in_tb" +seed=3 +stall=60 +hold=10 +valid=100
run stage_all_lanes "$out/stage/stage_tb" +seed=11 +expect_full_rate
run stage_one_lane "$out/stage/stage_tb" +seed=12 +lanes=4 +expect_full_rate
run stage_slow_lanes "$out/stage/stage_tb" +seed=13 +pop=20 +expect_blocked
run stage_lane_stall "$out/stage/stage_tb" +seed=14 +lanes=9 +stall_from=200 +stall_to=700 +expect_blocked
run stage_random "$out/stage/stage_tb" +seed=15 +pop=85 +beats=6000
run stage_drain "$out/stage/stage_tb" +seed=16 +lanes=1 +pop=90 +valid=85 +beats=6000
run stage_long_segments "$out/stage/stage_tb" +seed=17 +lanes=2 +pop=97 +max_beats=300 +beats=6000 +stall_from=100 +stall_to=140
run names_mixed "$out/names/names_tb" +seed=21
run names_short "$out/names/names_tb" +seed=22 +long=0 +gap=0 +expect_whole
run names_backpressure "$out/names/names_tb" +seed=23 +ready=40 +long=30
run names_pool_exhaust "$out/names/names_tb" +seed=24 +long=100 +gap=0 +stall_from=100 +stall_to=3000 +records=60 +expect_trunc
run names_bist_hold "$out/names/names_tb" +seed=30 +long=50 +hold_from=300 +hold_to=800 +ready=70
run names_bist_hold_sparse "$out/names/names_tb" +seed=31 +long=20 +gap=95 +hold_from=300 +hold_to=1500 +records=40
run names_carry "$out/names/names_tb" +seed=32 +long=30 +carry=60
run names_carry_exhaust "$out/names/names_tb" +seed=33 +long=100 +gap=0 +carry=50 +stall_from=100 +stall_to=3000 +records=60 +expect_trunc
run names_ahead "$out/names/names_tb" +seed=34 +long=40 +carry=30 +ahead=60
run names_ahead_exhaust "$out/names/names_tb" +seed=35 +long=100 +gap=0 +carry=30 +ahead=60 +stall_from=100 +stall_to=3000 +records=60 +expect_trunc
run names_ahead_ready "$out/names/names_tb" +seed=36 +ready=40 +long=60 +ahead=80
run names_one_lane "$out/names/names_tb" +seed=25 +lanes=2 +long=50 +expect_whole
run names_contexts_6 "$out/names_6/names_tb" +seed=26 +long=40
run names_contexts_12 "$out/names_12/names_tb" +seed=27 +long=40 +carry=50
run names_contexts_12_ahead "$out/names_12/names_tb" +seed=29 +long=60 +carry=20 +ahead=60
run names_contexts_12_exhaust "$out/names_12/names_tb" +seed=28 +long=100 +gap=0 +stall_from=100 +stall_to=2000 +records=40 +expect_trunc
run stage_contexts_12 "$out/stage_12/stage_tb" +seed=29 +pop=85
run top_latency "$out/top/top_tb" +seed=31 +spaced +flows=20 +name_length=0
run top_latency_carry "$out/top/top_tb" +seed=34 +spaced +flows=20 +name_length=20 +carry
run top_flows "$out/top/top_tb" +seed=32 +flows=300
run top_flows_carry "$out/top/top_tb" +seed=35 +flows=300 +name_length=90 +carry
run top_backpressure "$out/top/top_tb" +seed=33 +flows=300 +ready=30 +name_length=70
exit $status
