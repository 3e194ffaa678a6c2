#!/usr/bin/env bash
# line and branch coverage of the RTL over the runs of the top-level testbench
set -u
cd "$(dirname "$0")/.."

design=designs/panaro_sni.json
runs=""
out=build/coverage/all
objects=build/coverage/obj
cpus=""
jobs=4
minimum=90
exclusions=scripts/coverage.exclude.toml

while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cpus) cpus=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "coverage: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "coverage: $*"
  echo "COVERAGE FAIL"
  exit 1
}

pin() {
  if [ -n "$cpus" ]; then taskset -c "$cpus" "$@"; else "$@"; fi
}

# inputs
[ -f "$design" ] || fail "design file $design is missing"
[ -f "$exclusions" ] || fail "exclusion list $exclusions is missing"
sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(design["files"] + design["bench"]["files"]))' "$design") || fail "design file $design can't be read"
for file in $sources; do
  [ -f "$file" ] || fail "source $file is missing"
done
models=$(ls tb/models/*.sv)

mkdir -p "$out"
rm -f "$out"/run*.dat "$out"/run*.log "$out"/merged.dat
if [ -n "$runs" ]; then
  [ -f "$runs" ] || fail "run list $runs is missing"
  grep -v '^[[:space:]]*\(#.*\)\?$' "$runs" > "$out/runs.txt"
else
  python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs)' "$design" > "$out/runs.txt"
fi
[ -s "$out/runs.txt" ] || fail "no runs to take coverage from"

# build, again only when a source or the options change
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
options="--binary --timing --timescale 1ns/1ps --coverage-line -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $jobs --top-module $top -Itb -Irtl"
stamp=$({ echo "$options"; sha256sum scripts/coverage.vlt $models $sources; } | sha256sum | cut -d' ' -f1)
if [ "$(cat "$objects/stamp" 2>/dev/null)" != "$stamp" ]; then
  echo "coverage: building the testbench with coverage into $objects"
  rm -rf "$objects"
  mkdir -p "$objects"
  if ! pin verilator $options --Mdir "$objects" -o bench scripts/coverage.vlt $models $sources > "$objects/build.log" 2>&1; then
    tail -20 "$objects/build.log"
    fail "the testbench does not build"
  fi
  echo "$stamp" > "$objects/stamp"
fi

# runs, at most $jobs at once
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
index=0
while read -r plusargs; do
  index=$((index + 1))
  echo "$plusargs" > "$out/run$index.args"
  pin "$objects/bench" +verilator+seed+1 $plusargs +period_ns="$period" +verilator+coverage+file+"$out/run$index.dat" \
    > "$out/run$index.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done < "$out/runs.txt"
wait

missing=0
failing=0
for ((i = 1; i <= index; i++)); do
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/run$i.log" | tail -1)
  printf "run %-70s %s\n" "$(cat "$out/run$i.args")" "${verdict:-no verdict}"
  [ -s "$out/run$i.dat" ] || { echo "coverage: run $i wrote no coverage data (see $out/run$i.log)"; missing=1; }
  [ "$verdict" = "BENCH PASS" ] || failing=$((failing + 1))
done
[ "$missing" -eq 0 ] || fail "coverage data is missing"
[ "$failing" -eq 0 ] || echo "note: $failing of $index runs did not pass; their coverage is counted as far as they ran"

# merge, annotate and judge
verilator_coverage --write "$out/merged.dat" "$out"/run*.dat > "$out/merge.log" 2>&1 || fail "the runs' data does not merge"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1 \
  || fail "the merged data can't be annotated"
if python3 scripts/coverage.py "$out/merged.dat" --design "$design" --level sni_lane=designs/sni_lane.json \
    --exclude "$exclusions" --minimum "$minimum" --uncovered "$out/uncovered.txt" --summary "$out/summary.txt"; then
  echo "COVERAGE PASS"
else
  echo "uncovered points: $out/uncovered.txt, annotated sources: $out/annotated"
  echo "COVERAGE FAIL"
  exit 1
fi
