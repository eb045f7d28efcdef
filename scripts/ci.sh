#!/usr/bin/env bash
# runs every landing check, goes on after a failure, and fails if any failed
set -u

cd "$(dirname "$0")/.."
flow=build/flow
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL"
  fi
}

# a bad case passes only when its check rejects it with status 1, because
# status 2 means that the check could not run
rejects() {
  "$@"
  test $? -eq 1
}

# function checks on the RTL and bench
step function signoff run signoff/ppe_tile.toml --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}" --out build/signoff/ci-function

# bench with its bound assertions at one, two and three engines
step engines make bench-engines

# flow-hash revision, function on its patched RTL
step hash make hash-rtl
step hash-function signoff run signoff/ppe_tile_hash.toml --only lock,design,bench --out build/signoff/ci-hash

# metal revision 1, function on its patched RTL and bench
step metal make metal-src hash-metal-src
step metal-function signoff run signoff/ppe_tile_metal.toml --only design,bench --out build/signoff/ci-metal

# flow through global placement, scan stitch and equivalence
step flow make flow-ci

# legal placement for the constraint and floorplan checks
step place make place

# crossings between clk and lite_clk at 70 ps of setup uncertainty, and the
# constraints without their inter-clock lines, which the check must reject
step crossing-uncertainty env CROSSING_WORK=$flow/crossing scripts/crossing_uncertainty.sh \
  $flow/place/ppe_tile.odb constraints/ppe_tile.func.sdc
mkdir -p $flow/crossing
grep -v -e '-from \[get_clocks' constraints/ppe_tile.func.sdc > $flow/crossing/no_inter_clock.sdc
step crossing-uncertainty-rejects rejects env CROSSING_WORK=$flow/crossing scripts/crossing_uncertainty.sh \
  $flow/place/ppe_tile.odb $flow/crossing/no_inter_clock.sdc

step early signoff run signoff/ppe_tile.toml --early $flow/place/ppe_tile.def --out build/signoff/ci-early

step floorplan python3 scripts/floorplan_check.py --def $flow/place/ppe_tile.def \
  --settings flow/settings.tcl --chains $flow/place/scan_chains.txt

# two-engine derivative: function on its copied sources, the flow through
# equivalence and a legal placement with its floorplan check
step e2 make e2-src e2-hash-src
step e2-function signoff run signoff/ppe_tile_e2.toml --only lock,design,bench --out build/signoff/ci-e2
step e2-hash-function signoff run signoff/ppe_tile_e2_hash.toml --only lock,design,bench --out build/signoff/ci-e2-hash
step e2-flow make e2-flow-ci
step e2-place make e2-place
step e2-floorplan python3 scripts/floorplan_check.py --def build/e2/place/ppe_tile.def \
  --settings build/e2/src/flow/settings.tcl --chains build/e2/place/scan_chains.txt

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
