#!/bin/sh
# -----------------------------------------------------------------------------
# route_clean.sh : run route_clean.tcl, falling back to no clean rounds
# -----------------------------------------------------------------------------
# Usage: route_clean.sh OPENROAD-COMMAND...  (DESIGN, DATABASE, CORNERS set)
# A clean round that the router stops ends route_clean.tcl with status 3.
# The stage is then run again with CLEAN_ROUNDS=0: the detailed route is
# taken as it stands, its markers are reported, and sign-off judges them.

"$@" flow/route_clean.tcl && exit 0
status=$?
if [ "$status" -ne 3 ]; then
  exit "$status"
fi
echo "route_clean.sh: a clean round was stopped by the router; the route is taken as it stands"
CLEAN_ROUNDS=0 exec "$@" flow/route_clean.tcl
