#!/bin/sh
# Setup and hold uncertainty of the clk and lite_clk crossings, both ways.
set -u
if [ $# -lt 2 ]; then
  echo "usage: crossing_uncertainty.sh DESIGN.odb|DESIGN.def SDC [SETTINGS]" >&2
  echo "FAIL crossing uncertainty: no design or constraints given"
  exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd)
settings=${3:-$project/flow/settings.tcl}
for input in "$1" "$2" "$settings"; do
  if [ ! -f "$input" ]; then
    echo "FAIL crossing uncertainty: cannot run ($input does not exist)"
    exit 2
  fi
done
if [ -z "${PNR:-}" ]; then
  echo "FAIL crossing uncertainty: no place-and-route command given (PNR)"
  exit 2
fi
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=${CROSSING_WORK:-$project/build/crossing}
mkdir -p "$work"
log=$work/crossing_$(basename "$2" .sdc).log

CROSSING_DESIGN=$(realpath "$1") CROSSING_SDC=$(realpath "$2") FLOW_SETTINGS=$(realpath "$settings") \
  $PNR "$project/scripts/crossing_uncertainty.tcl" >"$log" 2>&1
status=$?
grep -E "^crossing " "$log"
verdict=$(grep -E "^(PASS|FAIL) crossing uncertainty" "$log" | tail -1)
if [ -z "$verdict" ]; then
  echo "FAIL crossing uncertainty: the run ended with status $status and no verdict (see $log)"
  exit 2
fi
echo "$verdict"
case $verdict in
  PASS*) [ $status -eq 0 ] || exit 2 ;;
  *) [ $status -eq 1 ] && exit 1 || exit 2 ;;
esac
