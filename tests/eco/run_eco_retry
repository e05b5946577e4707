#!/bin/bash
# One ECO round whose router stops with DRT-1231 in its first STUB_FAILS
# attempts (openroad_stub)
# usage: run_eco_retry ROUTED.odb FOLDER STUB_FAILS [MODE]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
routed=$1
folder=$(mkdir -p "$2" && cd "$2" && pwd)
export STUB_FAILS=$3
mode=${4:-func_b}
export THREADS=${THREADS:-8}

rm -f "$folder/output.odb" "$folder/output.unroute"
mkdir -p "$folder/logs" "$folder/reports"
cd "$root"
INPUT=$routed OUTPUT=$folder/input.odb openroad -threads "$THREADS" -no_init -exit \
  tests/eco/cut_wire.tcl > "$folder/logs/cut_wire.log" 2>&1
status=0
OPENROAD=$root/tests/eco/openroad_stub LOGS=$folder/logs REPORT_DIR=$folder/reports \
  flow/eco_round.sh "$folder/input.odb" "$folder/output.odb" "$mode" || status=$?

fail() {
  echo "run_eco_retry: FAIL: $*"
  exit 1
}
[ "$status" -eq 0 ] || fail "the round exited with $status"
[ -s "$folder/output.odb" ] || fail "no output database"
listed=$(wc -l < "$folder/output.unroute")
[ "$listed" -eq "$STUB_FAILS" ] || fail "$listed nets on the unroute list for $STUB_FAILS stops"
for attempt in $(seq "$STUB_FAILS"); do
  log=$folder/logs/eco_${mode}_$attempt.log
  grep -q 'DRT-1231\] Pin .* does not have access point' "$log" || fail "attempt $attempt: no DRT-1231 in $log"
  grep -q 'goes unrouted in the next attempt' "$log" || fail "attempt $attempt: no net listed"
done
last=$folder/logs/eco_${mode}_$((STUB_FAILS + 1)).log
while read -r net; do
  grep -qF "eco: $net routed again" "$last" || fail "$net not unrouted up front in the last attempt"
done < "$folder/output.unroute"
if [ "$STUB_FAILS" -eq 3 ]; then
  grep -q 'eco: every net routed again' "$last" || fail "the fourth attempt did not route every net again"
fi
grep -q 'eco: .* nets routed again' "$last" || fail "no routing in the last attempt"
echo "run_eco_retry: PASS: $STUB_FAILS stops, $listed nets listed, routed in attempt $((STUB_FAILS + 1))"
