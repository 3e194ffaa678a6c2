#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit/infra}
mkdir -p "$out"
cd "$root"

flags="--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-initial unique --x-assign unique -j 4"

verilator $flags --top-module ahb_tb -Mdir "$out/ahb" -o ahb_tb \
  rtl/sni_lane_pkg.sv rtl/sni_pkg.sv rtl/sni_sync.sv rtl/sni_reset_sync.sv rtl/sni_clock_mux.sv tb/models/INVx1_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv \
  rtl/sni_clk_rst.sv rtl/sni_ahb.sv rtl/sni_regs.sv rtl/sni_lane_regs.sv \
  tests/unit/infra/lane_regs_stage.sv tests/unit/infra/ahb_tb.sv > "$out/ahb_build.log" 2>&1

verilator $flags --top-module bist_tb -Mdir "$out/bist" -o bist_tb \
  rtl/sni_lane_pkg.sv rtl/sni_pkg.sv rtl/sni_sync.sv rtl/sni_reset_sync.sv rtl/sni_clock_mux.sv tb/models/INVx1_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv \
  rtl/sni_clk_rst.sv rtl/sni_ahb.sv rtl/sni_regs.sv rtl/sni_bist.sv \
  rtl/sni_sram_256x256.sv rtl/sni_sram_64x256.sv rtl/sni_sram_128x64.sv rtl/sni_sram_64x64.sv \
  tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv \
  tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  tests/unit/infra/bist_top_group.sv tests/unit/infra/bist_lane_group.sv \
  tests/unit/infra/bist_tb.sv > "$out/bist_build.log" 2>&1

verilator $flags --top-module models_tb -Mdir "$out/models" -o models_tb \
  tb/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx2_ASAP7_75t_L.sv \
  tests/unit/infra/models_tb.sv > "$out/models_build.log" 2>&1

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
  grep -E "wait states|sweep|bist_cycles|fail bits" "$out/$name.log" | sed 's/^/      /' || true
}

run models "$out/models/models_tb"
run models_fault "$out/models/models_tb" +sram_fault=u_window
run ahb_basic "$out/ahb/ahb_tb" +test=basic
run ahb_core_reset "$out/ahb/ahb_tb" +test=core_reset
run ahb_fabric_reset "$out/ahb/ahb_tb" +test=fabric_reset
run ahb_both_resets "$out/ahb/ahb_tb" +test=both_resets
run ahb_fabric_race "$out/ahb/ahb_tb" +test=fabric_race
run ahb_saturation "$out/ahb/ahb_tb" +test=saturation
run bist_clean "$out/bist/bist_tb"
run bist_idle_output "$out/bist/bist_tb" +busy_cycles=0
run bist_fault_top "$out/bist/bist_tb" +sram_fault=u_top.u_stage1 +sram_fault_bit=200 +expect_fail=1
run bist_fault_lane "$out/bist/bist_tb" '+sram_fault=u_lane2.g_bank1[3]' +sram_fault_val=0 +sram_fault_bit=63 +expect_fail=30
run bist_fault_vmap "$out/bist/bist_tb" +sram_fault=u_lane3.u_vmap0 +sram_fault_bit=5 +expect_fail=41
exit $status
