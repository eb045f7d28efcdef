#!/bin/sh
# Clock skew, insertion delay and macro-input hold cells at ss, tt and ff.
set -u
if [ $# -lt 1 ]; then
  echo "usage: clock_report.sh DESIGN.odb|DESIGN.def [SDC] [SETTINGS]" >&2
  echo "FAIL clock: no design given"
  exit 2
fi
project=$(cd "$(dirname "$0")/.." && pwd)
for input in "$1" "${2:-$project/constraints/ppe_tile.func.sdc}" "${3:-$project/flow/settings.tcl}"; do
  if [ ! -f "$input" ]; then
    echo "FAIL clock: cannot run ($input does not exist)"
    exit 2
  fi
done
design=$(realpath "$1")
sdc=$(realpath "${2:-$project/constraints/ppe_tile.func.sdc}")
settings=$(realpath "${3:-$project/flow/settings.tcl}")
work=${CLOCK_WORK:-$project/build/scan/clock}
if [ -z "${PNR:-}" ]; then
  echo "FAIL clock: no place-and-route command given (PNR)"
  exit 2
fi
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$work"

failed=0
summary=""
for corner in ss tt ff; do
  log=$work/clock_$corner.log
  CLOCK_CORNER=$corner CLOCK_DESIGN=$design CLOCK_SDC=$sdc FLOW_SETTINGS=$settings \
    $PNR "$project/scripts/clock_report.tcl" >"$log" 2>&1
  status=$?
  grep -E "^clock " "$log"
  verdict=$(grep -E "^(PASS|FAIL) clock $corner:" "$log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="FAIL clock $corner: the run ended with status $status and no verdict (see $log)"
  fi
  echo "$verdict"
  case $verdict in
    PASS*) [ $status -eq 0 ] || failed=1 ;;
    *) failed=1 ;;
  esac
  summary="$summary; ${verdict#* clock }"
done
summary=${summary#; }

if [ $failed -ne 0 ]; then
  echo "FAIL clock: $summary (targets: skew 40 ps, insertion 300 ps)"
  exit 1
fi
echo "PASS clock: $summary"
