#!/bin/bash
# One ECO round in one mode: INPUT routed database, OUTPUT, MODE
set -euo pipefail
input=$1
output=$2
mode=$3
spef=${input%.odb}.spef
swaps=${output%.odb}.swaps
unroute=${output%.odb}.unroute

fail() {
  tail -20 "$1"
  exit 1
}

# parasitics of the round's input, then threshold swaps found on them
INPUT=$input SPEF=$spef $OPENROAD flow/extract.tcl > "$LOGS/extract_$mode.log" 2>&1 \
  || fail "$LOGS/extract_$mode.log"
INPUT=$input SPEF=$spef SWAPS=$swaps SIGNOFF_MODE=$mode $OPENROAD flow/eco_swaps.tcl \
  > "$LOGS/eco_swaps_$mode.log" 2>&1 || fail "$LOGS/eco_swaps_$mode.log"

# repair and routing
# A session that exits with code 3 has added a net to the unroute list after
# DRT-1231, and the round starts again from its input. The last attempt
# routes every net again.
rm -f "$unroute"
attempts=4
for attempt in $(seq $attempts); do
  log=$LOGS/eco_${mode}_$attempt.log
  status=0
  INPUT=$input SPEF=$spef SWAPS=$swaps UNROUTE=$unroute OUTPUT=$output SIGNOFF_MODE=$mode \
    REROUTE_ALL=$((attempt == attempts)) $OPENROAD flow/eco.tcl > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    exit 0
  fi
  if [ $status -ne 3 ]; then
    fail "$log"
  fi
done
echo "eco: $mode: the router stopped in all $attempts attempts"
exit 1
