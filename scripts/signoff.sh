#!/usr/bin/env bash
# every level from its sources to the stream, then the sign-off command and the project's own checks;
# the sign-off command records its figures in runs/signoff.csv, and runs/signoff_checks.csv lists each check
set -u
cd "$(dirname "$0")/.."

cores="${NUM:-8}"
status=0

run_level() {
  local level=$1
  shift
  make NUM="$cores" "$@" "$level-handoff" || return 1
  signoff run "signoff/$level.toml" -j "${SIGNOFF_JOBS:-4}" --record > "build/signoff_$level.log" 2>&1
  local result=$?
  tail -5 "build/signoff_$level.log"
  return $result
}

run_level sni_lane VIEW_SOURCE=final || status=1
run_level panaro_sni VIEW_SOURCE=final || status=1
make NUM="$cores" VIEW_SOURCE=final check-own || status=1
make NUM="$cores" check-bist-sweep || status=1

reports=()
for level in sni_lane panaro_sni; do
  if [ -f "build/signoff/$level/report.json" ]; then
    reports+=("build/signoff/$level/report.json")
  else
    echo "no sign-off report for $level"
    status=1
  fi
done
[ ${#reports[@]} -gt 0 ] && python3 scripts/signoff_table.py runs/signoff_checks.csv "${reports[@]}"
exit $status
