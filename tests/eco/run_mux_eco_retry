#!/bin/bash
# The clock mux ECO with a router that stops with DRT-1231 in its first
# STUB_FAILS attempts (openroad_stub)
# usage: run_mux_eco_retry RELEASED.odb FOLDER STUB_FAILS
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
released=$1
folder=$(mkdir -p "$2" && cd "$2" && pwd)
export STUB_FAILS=$3
export THREADS=${THREADS:-8}

fail() {
  echo "run_mux_eco_retry: FAIL: $*"
  exit 1
}

rm -f "$folder/output.odb" "$folder/output.unroute"
cd "$root"
status=0
OPENROAD=$root/tests/eco/openroad_stub LOGS=$folder/logs REPORT_DIR=$folder/reports \
  eco/run_eco.sh "$released" "$folder/output.odb" > "$folder/run_eco.log" 2>&1 || status=$?

listed=$(wc -l < "$folder/output.unroute")
stops=$((STUB_FAILS < 4 ? STUB_FAILS : 4))
[ "$listed" -eq "$stops" ] || fail "$listed nets on the unroute list for $stops stops"
for attempt in $(seq "$stops"); do
  log=$folder/logs/eco_$attempt.log
  grep -q 'DRT-1231\] Pin .* does not have access point' "$log" || fail "attempt $attempt: no DRT-1231 in $log"
  grep -q 'goes unrouted in the next attempt' "$log" || fail "attempt $attempt: no net listed"
done
for attempt in $(seq 2 "$stops"); do
  grep -q 'eco: .* routed again' "$folder/logs/eco_$attempt.log" || fail "attempt $attempt: no listed net taken off"
done
if [ "$STUB_FAILS" -ge 4 ]; then
  [ "$status" -ne 0 ] || fail "the ECO passed although the router stopped in every attempt"
  grep -q 'the router stopped in all 4 attempts' "$folder/run_eco.log" || fail "no verdict of the four stops"
  grep -q 'eco: every net routed again' "$folder/logs/eco_4.log" || fail "the fourth attempt did not route every net again"
  echo "run_mux_eco_retry: PASS: 4 stops, the ECO failed as it must"
  exit 0
fi
[ "$status" -eq 0 ] || fail "the ECO exited with $status"
[ -s "$folder/output.odb" ] || fail "no output database"
echo "run_mux_eco_retry: PASS: $STUB_FAILS stops, routed in attempt $((STUB_FAILS + 1))"
