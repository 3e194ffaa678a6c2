#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WALKER_WORK:-$root/build/walker/unit}
mkdir -p "$work"
status=0

build() {
  contexts=$1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -GCONTEXT_COUNT="$contexts" --top-module walker_tb \
    -Mdir "$work/obj_$contexts" -o walker_tb \
    "$root/rtl/sni_pkg.sv" "$root/rtl/sni_lane_pkg.sv" \
    "$root/rtl/sni_lane_walk_table.sv" \
    "$root/rtl/sni_lane_walk_exit.sv" "$root/rtl/sni_lane_walk_member.sv" \
    "$root/rtl/sni_lane_walk_queue.sv" \
    "$root/rtl/sni_lane_walk_strip.sv" "$root/rtl/sni_lane_walk_parse.sv" \
    "$root/rtl/sni_lane_walker.sv" "$root/rtl/sni_lane_name.sv" \
    "$root/tests/unit/walker/walker_tb.sv" > "$work/build_$contexts.log" 2>&1
}

run() {
  name=$1; contexts=$2; shift 2
  grant=$1; shift
  python3 "$root/tests/unit/walker/walker_model.py" --contexts "$contexts" \
    --stim "$work/$name.stim" --expect "$work/$name.expect" "$@" > "$work/$name.model"
  entries=$(wc -l < "$work/$name.stim")
  records=$(wc -l < "$work/$name.expect")
  "$work/obj_$contexts/walker_tb" +stim="$work/$name.stim" +expect="$work/$name.expect" \
    +entries="$entries" +records="$records" +grant="$grant" > "$work/$name.log" 2>&1 || true
  result=$(grep -E "WALKER (PASS|FAIL)" "$work/$name.log" || echo "WALKER FAIL no result")
  figures=$(grep FIGURE "$work/$name.log" | sed 's/FIGURE walker_//' | tr '\n' ' ')
  echo "$name: $result | $figures"
  case "$result" in *PASS*) ;; *) status=1 ;; esac
}

for contexts in 6 8 12; do
  build $contexts
done

run mixed_s1_c8 8 0 --seed 1 --flows 300 --mode mixed
run mixed_s2_c8 8 1 --seed 2 --flows 300 --mode mixed
run mixed_s3_c8 8 2 --seed 3 --flows 300 --mode mixed
run mixed_s4_c6 6 0 --seed 4 --flows 300 --mode mixed --active 5
run mixed_s5_c12 12 2 --seed 5 --flows 300 --mode mixed --active 10
run dense_c8 8 0 --seed 6 --flows 60 --mode dense --active 1
run latency_c8 8 0 --seed 7 --flows 1 --mode latency --active 1

# records of length 0, up to seven in a row, must start at every byte of an entry and cross entries
empty() {
  name=$1; shift
  run "$name" "$@"
  spread=$(sed -n 's/^empty records [0-9]* starts \([0-9]*\) split \([0-9]*\)$/\1 \2/p' "$work/$name.model")
  set -- $spread
  if [ "${1:-0}" -ne 32 ] || [ "${2:-0}" -eq 0 ]; then
    echo "$name: SPREAD FAIL starts ${1:-?} of 32, split ${2:-?}"
    status=1
  fi
}

empty empty_s10_c8 8 1 --seed 10 --flows 300 --mode empty
empty empty_s11_c12 12 2 --seed 11 --flows 300 --mode empty --active 10

# line rate: the queue may refuse an entry at most twice per flow, for the fixed-part field steps
rate() {
  name=$1; flows=$2; shift 2
  run "$name" 8 0 --flows "$flows" "$@" --active 1
  blocked=$(sed -n 's/^FIGURE walker_blocked_cycles //p' "$work/$name.log")
  if [ -z "$blocked" ] || [ "$blocked" -gt $((2 * flows)) ]; then
    echo "$name: RATE FAIL blocked ${blocked:-?} for $flows flows"
    status=1
  else
    echo "$name: RATE PASS blocked $blocked for $flows flows"
  fi
}

rate dense_rate_c8 40 --seed 8 --mode dense
rate fragments_rate_c8 40 --seed 9 --mode fragments
rate empty_rate_c8 40 --seed 12 --mode empty_rate

exit $status
