#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_faults.sh : build the top-level bench on a copy of the RTL with one
# listed fault in it, once per fault of tests/tb/faults.txt, and pass only when
# the bench fails on a check of its own in at least one run for every fault
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${FAULTS_BUILD:-$root/build/bench_faults}
list=${FAULTS_LIST:-tests/tb/faults.txt}
rm -rf "$build"
mkdir -p "$build"

if [ ! -f "$list" ]; then
  echo "bench-faults: FAIL, $list is missing"
  exit 1
fi

# Faults as lanes<TAB>file<TAB>old<TAB>new, one a line
python3 - "$list" > "$build/faults.tsv" <<'PY' || { echo "bench-faults: FAIL, $list does not parse"; exit 1; }
import sys
fields = {}
faults = []
for number, line in enumerate(open(sys.argv[1]), 1):
    text = line.rstrip("\n")
    if not text.strip() or text.lstrip().startswith("#"):
        continue
    key, _, value = text.partition(" ")
    if key not in ("lanes", "file", "old", "new") or not value.strip() or key in fields:
        sys.exit(f"line {number}: '{text}' is not a fault field, or repeats one")
    fields[key] = value.strip()
    if len(fields) == 4:
        if fields["lanes"] not in ("1", "2") or "\t" in fields["old"] + fields["new"]:
            sys.exit(f"line {number}: bad lanes or a tab in the text")
        faults.append(fields)
        fields = {}
if fields:
    sys.exit("the last fault is incomplete")
if not faults:
    sys.exit("no fault is listed")
for f in faults:
    print("\t".join((f["lanes"], f["file"], f["old"], f["new"])))
PY

total=0
caught=0
while IFS=$'\t' read -r lanes file old new; do
  total=$((total + 1))
  work="$build/fault_$total"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  # Exactly one line must match, leading spaces aside
  if ! python3 - "$work/$file" "$old" "$new" <<'PY'; then
import sys
path, old, new = sys.argv[1:4]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line.strip() == old]
if len(hits) != 1:
    sys.exit(f"{path}: {len(hits)} lines match '{old}', one is needed")
i = hits[0]
lines[i] = lines[i][: len(lines[i]) - len(lines[i].lstrip())] + new
open(path, "w").write("\n".join(lines))
PY
    echo "fault $total: FAIL, the fault could not be applied to $file"
    continue
  fi
  if cmp -s "$file" "$work/$file"; then
    echo "fault $total: FAIL, the faulted copy equals $file"
    continue
  fi
  diff "$file" "$work/$file" > "$work/fault.diff"
  sources="$work/rtl/vpu_pkg.sv $(ls "$work"/rtl/lib/macros/*.v "$work"/rtl/lib/*.sv "$work"/rtl/fp/*.sv \
    "$work"/rtl/slice/*.sv "$work"/rtl/top/*.sv | tr '\n' ' ')"
  sources="$sources ${BENCH_CELLS:-$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}"
  BENCH_RTL="$sources" BENCH_LANES=$lanes BENCH_BUILD="$work/bench" \
    bash tests/tb/run_bench.sh > "$work/bench.log" 2>&1
  status=$?
  # A build failure is no catch: the fault must compile and a bench check fail
  failures=$(grep -l '^BENCH FAIL' "$work"/bench/run_*.log 2>/dev/null | wc -l)
  if [ $status -ne 0 ] && [ -f "$work/bench/obj/vpu_tb" ] && [ "$failures" -gt 0 ]; then
    caught=$((caught + 1))
    first=$(grep -h -m 1 '^BENCH FAIL' "$work"/bench/run_*.log | head -n 1 | cut -c 1-150)
    echo "fault $total: caught at LANES = $lanes, $failures of $(grep -c . tb/runs.txt) runs fail; first: $first"
  else
    echo "fault $total: FAIL, not caught at LANES = $lanes (bench status $status, $failures runs failing)"
    tail -n 3 "$work/bench.log"
  fi
done < "$build/faults.tsv"

echo "bench-faults: $caught of $total faults caught"
[ "$total" -gt 0 ] && [ "$caught" -eq "$total" ]
