#!/bin/bash
# The clock mux ECO on the released database: INPUT, OUTPUT
set -euo pipefail
input=$1
output=$2
unroute=${output%.odb}.unroute
mkdir -p "$LOGS" "$REPORT_DIR"

# A session that exits with code 3 has added a net to the unroute list after
# DRT-1231, and the ECO starts again from its input. The last attempt routes
# every net again.
rm -f "$unroute"
attempts=4
for attempt in $(seq $attempts); do
  log=$LOGS/eco_$attempt.log
  status=0
  INPUT=$input OUTPUT=$output UNROUTE=$unroute REROUTE_ALL=$((attempt == attempts)) \
    $OPENROAD "$(dirname "$0")/mux_eco.tcl" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    grep '^eco:' "$log"
    exit 0
  fi
  if [ $status -ne 3 ]; then
    tail -20 "$log"
    exit 1
  fi
done
echo "eco: the router stopped in all $attempts attempts"
exit 1
