#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run the FP32 vector bench
# -----------------------------------------------------------------------------

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fp}
RTL=${RTL:-$ROOT/rtl/fp}
JOBS=${JOBS:-2}

mkdir -p "$BUILD"

# Vectors
python3 "$ROOT/tests/fp/gen_vectors.py" --out "$BUILD" --jobs "$JOBS" "$@"

# Bench
verilator --binary -j "$JOBS" --timing -Wno-fatal -Wno-PINCONNECTEMPTY \
  --top-module fp32_tb --Mdir "$BUILD/obj" -o fp32_tb \
  -I"$ROOT/rtl" "$ROOT/rtl/vpu_pkg.sv" "$RTL"/*.sv "$ROOT/tests/fp/fp32_tb.sv"

cd "$BUILD"
"$BUILD/obj/fp32_tb" +verilator+quiet +fma_vectors="$BUILD/fma_vectors.hex" +add_vectors="$BUILD/add_vectors.hex" | tee "$BUILD/fp32_tb.log"
tail -n 1 "$BUILD/fp32_tb.log" | grep -q " 0 failed"
