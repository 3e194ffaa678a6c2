#!/usr/bin/env bash
# landing checks; every step runs, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

cores="${CI_CORES:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
unlisted=0
missed=()

# a step whose name is a key of signoff/pending is a listed miss: it still runs and is reported
listed() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    grep -E "^SIGNOFF" "$out/$name.log" || tail -3 "$out/$name.log"
    echo "ok: $name"
  else
    failed=$((failed + 1))
    tail -40 "$out/$name.log"
    if listed "$name"; then
      missed+=("$name (listed)")
      echo "FAILED, listed in signoff/pending: $name"
    else
      unlisted=$((unlisted + 1))
      missed+=("$name")
      echo "FAILED: $name"
    fi
  fi
}

# sources, testbench and mutants at both levels
step lock signoff lock
step function_panaro_sni signoff run signoff/panaro_sni.toml -j "$cores" --only lock,design,bench,mutants --out "$out/signoff_panaro_sni"
step function_sni_lane signoff run signoff/sni_lane.toml -j "$cores" --only lock,design,bench,mutants --out "$out/signoff_sni_lane"

# unit bench of the register crossing, counters and BIST, which can preset what the top-level bench can't reach
step unit_infra sh tests/unit/infra/run.sh

# line and branch coverage of the RTL, run in CI from the RTL freeze on
step coverage make NUM="$cores" coverage
step coverage_bad_case make NUM="$cores" coverage-bad

# lane through placement, equivalence of its netlist, floorplan and scan targets
step flow_sni_lane make NUM="$cores" sni_lane-place
step equivalence_sni_lane make NUM="$cores" EQUIV_BUDGET=900 sni_lane-equivalence
step floorplan_sni_lane make check-floorplan
step floorplan_bad_case make check-floorplan-bad
step signoff_resume_bad_case make check-signoff-resume-bad

# constraints of both levels before routing; the top is synthesized against the placed lane's views
step early_sni_lane signoff run signoff/sni_lane.toml -j "$cores" --early build/sni_lane/place.def --out "$out/early_sni_lane"
step synth_panaro_sni make NUM="$cores" VIEW_SOURCE=place sni_lane-views panaro_sni-synth
step early_panaro_sni signoff run signoff/panaro_sni.toml -j "$cores" --early build/panaro_sni/synth.v --out "$out/early_panaro_sni"

if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
