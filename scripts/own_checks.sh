#!/usr/bin/env bash
# the project's own checks on a finished layout; runs all, fails if any failed
set -u

cd "$(dirname "$0")/.."
flow=${1:-build/flow}
revision=${2:-base}
settings=${3:-flow/settings.tcl}
final=$flow/final/ppe_tile
chains=$flow/cts/scan_chains.txt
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
check utilization python3 scripts/utilization.py --def $final.def --settings $settings --revision $revision
check floorplan python3 scripts/floorplan_check.py --def $final.def --settings $settings --chains $chains
check abstract python3 scripts/abstract_check.py --lef $flow/views/ppe_tile.lef --def $final.def --settings $settings
check crossing_uncertainty env CROSSING_WORK=$flow/crossing scripts/crossing_uncertainty.sh $final.odb \
  constraints/ppe_tile.func.sdc $settings
check clock_targets env CLOCK_SPEF=$final.spef scripts/clock_report.sh $final.odb constraints/ppe_tile.func.sdc $settings

# bad cases
# a bad case counts as passed only when its check rejects it with status 1,
# because status 2 means that the check could not run
rejects() {
  local name=$1
  shift
  echo "=== $name"
  "$@"
  if [ $? -eq 1 ]; then
    passed=$((passed + 1))
    echo "=== $name: rejected"
  else
    failed=$((failed + 1))
    echo "=== $name: FAIL, the bad case was not rejected"
  fi
}

rejects pin_order_edited python3 scripts/pin_order_check.py tests/cases/pin_order/good.pins.csv tests/cases/pin_order/bad.pins.csv
rejects slot_moved_pin python3 scripts/slot_check.py --def tests/cases/slot/moved_pin.def --check tests/cases/slot/slot.csv
mkdir -p $flow/crossing
grep -v -e '-from \[get_clocks' constraints/ppe_tile.func.sdc > $flow/crossing/no_inter_clock.sdc
rejects crossing_no_inter_clock env CROSSING_WORK=$flow/crossing scripts/crossing_uncertainty.sh $final.odb \
  $flow/crossing/no_inter_clock.sdc $settings
rejects utilization_over python3 scripts/utilization.py --def tests/cases/utilization_over/utilization_case.def \
  --settings $settings --revision $revision

echo "own checks: $passed passed, $failed failed"
test "$failed" -eq 0
