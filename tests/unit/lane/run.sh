#!/bin/sh
# builds and runs the reassembly unit testbench in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/lane}
mkdir -p "$out"
cd "$root"

flags="--binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 4"

verilator $flags --top-module lane_unit_tb -Mdir "$out/obj" -o lane_unit_tb \
  rtl/sni_pkg.sv ${LANE_PACKAGE:-rtl/sni_lane_pkg.sv} \
  rtl/sni_lane_buffer.sv rtl/sni_lane_ctx.sv rtl/sni_lane_trim.sv rtl/sni_lane_merge.sv \
  rtl/sni_lane_drain.sv rtl/sni_lane_feed.sv rtl/sni_lane.sv \
  ${LANE_WALKER_FILES:-rtl/sni_lane_walk_*.sv rtl/sni_lane_walker.sv rtl/sni_lane_name.sv} \
  rtl/sni_lane_regs.sv rtl/sni_bist.sv rtl/sni_sram_128x64.sv rtl/sni_sram_64x64.sv \
  tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  tests/unit/lane/lane_unit_tb.sv > "$out/build.log"

"$out/obj/lane_unit_tb" +verilator+rand+reset+2 "$@" | tee "$out/run.log"
grep -q "^TEST PASS" "$out/run.log"
