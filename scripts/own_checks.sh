#!/usr/bin/env bash
# the project's own checks on a finished layout; runs all, fails if any failed
set -u

cd "$(dirname "$0")/.."
flow=${1:-build/flow}
final=$flow/final/ppe_tile
chains=$flow/place/scan_chains.txt
passed=0
failed=0

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL"
  fi
}

check scan_shift python3 scripts/scan_shift.py --netlist $final.v --chains $chains
check reset_unknown python3 scripts/reset_xcheck.py --netlist $final.v
check slvt_share python3 scripts/slvt_share.py $final.v
check utilization python3 scripts/utilization.py --def $final.def --settings flow/settings.tcl
check floorplan python3 scripts/floorplan_check.py --def $final.def --settings flow/settings.tcl --chains $chains
check abstract python3 scripts/abstract_check.py --lef $flow/views/ppe_tile.lef --def $final.def --settings flow/settings.tcl
check clock_targets env CLOCK_SPEF=$final.spef scripts/clock_report.sh $final.odb

echo "own checks: $passed passed, $failed failed"
test "$failed" -eq 0
