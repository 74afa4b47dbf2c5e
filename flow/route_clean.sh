#!/bin/sh
# -----------------------------------------------------------------------------
# route_clean.sh : run route_clean.tcl, with retries after router stops
# -----------------------------------------------------------------------------
# Usage: route_clean.sh OPENROAD-COMMAND...  (DESIGN, DATABASE, CORNERS set)
# A clean round that the router stops ends route_clean.tcl with status 3,
# and the router's message is appended to BUILD/6_route_clean_stops.txt.
# The stage is run again, up to twice, with the nets of the pins named there
# rerouted too. After a third stop it is run with CLEAN_ROUNDS=0: the
# detailed route is taken as it stands, its markers are reported, and
# sign-off judges them.

stops="build/$DESIGN/6_route_clean_stops.txt"
rm -f "$stops"
for attempt in 1 2 3; do
  "$@" flow/route_clean.tcl && exit 0
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  echo "route_clean.sh: attempt $attempt was stopped by the router"
done
echo "route_clean.sh: the route is taken as it stands"
CLEAN_ROUNDS=0 exec "$@" flow/route_clean.tcl
