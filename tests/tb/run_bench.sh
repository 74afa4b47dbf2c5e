#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh : build the testbench with Verilator and run every entry
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-$root/build/tb}
mkdir -p "$build"

# Sources, overridable with a space-separated BENCH_RTL list
if [ -n "${BENCH_RTL:-}" ]; then
  rtl=$BENCH_RTL
else
  rtl="rtl/vpu_pkg.sv $(ls rtl/lib/macros/*.v rtl/lib/*.sv rtl/fp/*.sv rtl/slice/*.sv rtl/top/*.sv 2>/dev/null | tr '\n' ' ')"
  rtl="$rtl ${BENCH_CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
fi

# Build, with BENCH_LANES=1 for the one-lane slice
lanes=${BENCH_LANES:-2}
verilator --binary --timing -j 3 -Wno-fatal -Irtl +define+VPU_LANES=$lanes --top-module vpu_tb \
  --Mdir "$build/obj" -o vpu_tb $rtl tb/*.sv ${BENCH_VERILATOR_FLAGS:-} > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 -E '%(Error|Warning)' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, $(grep -c . tb/runs.txt) failed"
  exit 1
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
index=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  index=$((index + 1))
  # The sustained floor in runs.txt is the LANES = 2 target; at LANES = 1 the
  # target is half of it (specification, section 5: 3 or more against 6)
  if [ "$lanes" -eq 1 ]; then
    plusargs=$(echo "$plusargs" | awk '{
      for (i = 1; i <= NF; i++)
        if ($i ~ /^\+min_fma_per_cycle=/) {
          split($i, part, "="); $i = sprintf("+min_fma_per_cycle=%.1f", part[2] / 2)
        }
      print }')
  fi
  name=$(echo "$plusargs" | sed -n 's/.*+test=\([a-z]*\).*/\1/p')
  log="$build/run_${index}_${name}.log"
  start=$(date +%s.%N)
  "$build/obj/vpu_tb" $plusargs +lanes=$lanes ${BENCH_PLUSARGS:-} +period_ns=1.25 < /dev/null > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|%Fatal' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-4s %-10s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$last"
  grep -E '^(FIGURE|peak|SUMMARY)' "$log" | sed 's/^/       /'
done < tb/runs.txt

printf 'total simulation time %.2f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
