#!/bin/sh
# -----------------------------------------------------------------------------
# clock_eco.sh : route_clock.tcl passes until clk's skew holds
# -----------------------------------------------------------------------------
# Usage: clock_eco.sh OPENROAD-COMMAND...  (DESIGN, DATABASE, OUTPUT, CORNERS,
# KIT, SLICE_NETLIST, SLICE_SPEF set)
# Pass n runs route_clock.tcl through route_retry.sh on pass n - 1 (pass 1
# on DATABASE) into OUTPUT's stem with _n, then reads clk's skew over the
# hierarchy at SS as check-skew reads it: scripts/clock_skew.tcl, flat over
# the pass's netlist and SPEF and the slice's. The larger of the late and
# the early spread counts.

limit=100
# Stop 10 ps under the limit, a margin check-skew keeps: the slew and hold ECO left R109's 90.3 ps unchanged
stop=90
passes=4

input="${DATABASE:?clock_eco.sh: DATABASE is not set}"
output="${OUTPUT:?clock_eco.sh: OUTPUT is not set}"
stem="${output%.odb}"
table="${stem}_passes.txt"

# ---------------------------------------------------------------- verdicts ----

fail() {
  echo "clock_eco: FAIL, $*"
  printf '\nFAIL, %s\n' "$*" >> "$table"
  exit 1
}

# Whether $1 <= $2, in ps; a figure that is not a number never is
within() {
  awk -v value="$1" -v bound="$2" \
    'BEGIN { exit !(value ~ /^[0-9]+(\.[0-9]+)?$/ && value + 0 <= bound + 0) }'
}

# ------------------------------------------------------------------ inputs ----

rm -f "$output" "$stem.spef" "${stem}_summary.txt" "$table"
{
  echo "Clock ECO passes from $input. Skew of clk over the hierarchy at SS (scripts/clock_skew.tcl, flat, extracted),"
  echo "limit $limit ps, stop at $stop ps, at most $passes passes."
  echo
  printf '%-4s %-24s %8s %8s %8s %7s %7s %6s  %s\n' \
    pass database "late ps" "early ps" "skew ps" changed "route s" "skew s" decision
} > "$table"

for name in KIT SLICE_NETLIST SLICE_SPEF; do
  eval "value=\${$name:-}"
  [ -n "$value" ] || fail "$name is not set"
done
for file in "$input" "${input%.odb}.spef" "$SLICE_NETLIST" "$SLICE_SPEF"; do
  [ -f "$file" ] || fail "$file is missing"
done

# ------------------------------------------------------------------ passes ----

pass=1
last_skew=
previous="$input"
while :; do
  database="${stem}_$pass.odb"
  log="${stem}_$pass.log"
  start=$(date +%s)
  status=0
  DATABASE="$previous" OUTPUT="$database" sh flow/vpu/route_retry.sh "${stem}_${pass}_stops.txt" \
    flow/vpu/route_clock.tcl "$@" > "$log" 2>&1 || status=$?
  [ "$status" -eq 0 ] || fail "pass $pass: route_clock.tcl ended with status $status, see $log"
  routed=$(( $(date +%s) - start ))

  summary="${stem}_${pass}_summary.txt"
  changed=$(sed -n 's/^route  *\([0-9][0-9]*\) nets changed.*/\1/p' "$summary" 2>/dev/null)
  case "$changed" in
    ''|*[!0-9]*) fail "pass $pass: no count of changed nets in $summary" ;;
  esac

  # Netlist of the pass's database, beside the SPEF that route_clock.tcl
  # extracted from it
  start=$(date +%s)
  skew_build="${stem}_${pass}_skew"
  netlist="${stem}_$pass.v"
  rm -rf "$skew_build"
  mkdir -p "$skew_build"
  DATABASE="$database" NETLIST="$netlist" "$@" scripts/write_netlist.tcl > "$skew_build/netlist.log" 2>&1 ||
    fail "pass $pass: no netlist from $database, see $skew_build/netlist.log"

  skew_log="$skew_build/ss.log"
  status=0
  CORNER=ss MODE=func SDC=sdc/vpu_func.sdc LIMIT="$limit" BUILD="$skew_build" \
    TOP_NETLIST="$netlist" TOP_SPEF="${stem}_$pass.spef" NO_SPEF= \
    timeout 3600 sta -no_init -exit scripts/clock_skew.tcl > "$skew_log" 2>&1 || status=$?
  measured=$(( $(date +%s) - start ))

  # The check fails with status 1 over its limit and still prints both
  # spreads; a line without them (a run without SPEF, a failed load) or
  # any other status fails the stage
  figures=$(sed -n 's/^clock_skew: [A-Z]* ss func, spread \([0-9.]*\) ps late, \([0-9.]*\) ps early, limit [0-9]* ps$/\1 \2/p' \
    "$skew_log")
  late="${figures% *}"
  early="${figures#* }"
  verdict=$(grep -m 1 '^clock_skew: ' "$skew_log")
  case "$late,$early" in
    ,*|*,|*[!0-9.,]*) fail "pass $pass: no skew figure in $skew_log${verdict:+ ($verdict)}" ;;
  esac
  [ "$status" -le 1 ] || fail "pass $pass: the skew session ended with status $status, see $skew_log"
  skew=$(awk -v late="$late" -v early="$early" 'BEGIN { printf "%.1f", (late > early ? late : early) }')
  case "$skew" in
    ''|*[!0-9.]*) fail "pass $pass: no skew from $late ps late and $early ps early" ;;
  esac
  echo "clock_eco: pass $pass skew $skew ps (late $late, early $early; limit $limit, stop at $stop)"

  # A pass that changed no net leaves the route as it found it, and one that
  # gained under 1 ps found little left to correct (R115's second pass
  # changed 2 nets for 0.8 ps), so neither is followed by another
  if within "$skew" "$stop"; then
    decision="stop, at most $stop ps"
  elif [ "$changed" -eq 0 ]; then
    decision="stop, no net changed"
  elif [ -n "$last_skew" ] && ! within "$skew" "$(awk -v last="$last_skew" 'BEGIN { printf "%.1f", last - 1.0 }')"; then
    decision="stop, under 1 ps gained over pass $((pass - 1))"
  elif [ "$pass" -ge "$passes" ]; then
    decision="stop, pass $passes of $passes"
  else
    decision="next pass"
  fi
  printf '%-4s %-24s %8s %8s %8s %7s %7s %6s  %s\n' \
    "$pass" "$(basename "$database")" "$late" "$early" "$skew" "$changed" "$routed" "$measured" "$decision" >> "$table"
  [ "$decision" = "next pass" ] || break
  last_skew="$skew"
  previous="$database"
  pass=$((pass + 1))
done

# ------------------------------------------------------------------ result ----

within "$skew" "$limit" || fail "pass $pass leaves $skew ps, over the limit of $limit ps"
if ! within "$skew" "$stop"; then
  echo "clock_eco: WARNING, pass $pass leaves $skew ps, within the limit of $limit ps but over the stop figure of $stop ps"
  printf '\nWARNING, pass %s leaves %s ps, over the stop figure\n' "$pass" "$skew" >> "$table"
fi

# The final database is copied last, under a temporary name, so that an
# interrupted copy leaves no target for make to take as built
{ cp "${stem}_$pass.spef" "$stem.spef" && cp "$summary" "${stem}_summary.txt" &&
  cp "$database" "$output.part" && mv "$output.part" "$output"; } ||
  fail "pass $pass could not be copied to $output"
printf '\nPASS, %s from pass %s, skew %s ps\n' "$(basename "$output")" "$pass" "$skew" >> "$table"
echo "clock_eco: PASS, $output from pass $pass, skew $skew ps"
