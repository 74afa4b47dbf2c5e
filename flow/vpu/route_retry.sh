#!/bin/sh
# -----------------------------------------------------------------------------
# route_retry.sh : run a routed-top stage again after the router's stops
# -----------------------------------------------------------------------------
# Usage: route_retry.sh STOP-FILE SCRIPT OPENROAD-COMMAND...
# When the router stops on a pin without access point (DRT-1231), the
# stage's script (route_or_stop in flow/vpu/route_stops.tcl) appends the
# router's message to STOP-FILE and ends with status 3. The stage is then
# run again from its input, with the nets of the pins named there rerouted
# too, up to four attempts in all. A stop whose message names no further
# pin, or a fourth stop, fails the stage.

stops="$1"
script="$2"
shift 2
export ROUTE_STOPS="$stops"
rm -f "$stops"
for attempt in 1 2 3 4; do
  "$@" "$script" && exit 0
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  echo "route_retry.sh: attempt $attempt of $script was stopped by the router"
  pins=$(grep -c 'does not have access point' "$stops")
  if [ "$pins" -lt "$attempt" ]; then
    echo "route_retry.sh: the router's last stop names no pin without access point"
    exit 1
  fi
done
echo "route_retry.sh: the router stopped four times"
exit 1
