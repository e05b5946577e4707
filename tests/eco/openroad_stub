#!/bin/bash
# Stands in for openroad in one ECO round (flow/eco_round.sh or
# eco/run_eco.sh): the round's first STUB_FAILS routing sessions get the
# router of stub_router.tcl, which stops with DRT-1231; later sessions and
# every other script run as usual.
set -euo pipefail
here=$(dirname "$(readlink -f "$0")")
script=${!#}
failed=0
if [ -n "${UNROUTE:-}" ] && [ -s "$UNROUTE" ]; then
  failed=$(wc -l < "$UNROUTE")
fi
case $script in
  flow/eco.tcl | eco/mux_eco.tcl)
    if [ "$failed" -lt "$STUB_FAILS" ]; then
      export STUB_SCRIPT=$script
      script=$here/stub_router.tcl
    fi
    ;;
esac
exec openroad -threads "$THREADS" -no_init -exit "$script"
