#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh : build and run a top-level test with Verilator
# -----------------------------------------------------------------------------

set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/$TEST}
LANES=${LANES:-2}
TEST=${TEST:-vpu_top_tb}
SEED=${SEED:-1}

mkdir -p "$BUILD"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  +define+VPU_LANES="$LANES" \
  +incdir+"$ROOT/rtl" \
  --top-module "$TEST" \
  --Mdir "$BUILD/obj" \
  "$ROOT/rtl/vpu_pkg.sv" \
  "$ROOT"/rtl/lib/macros/*.v \
  "$ROOT"/rtl/lib/*.sv \
  "$ROOT"/rtl/fp/*.sv \
  "$ROOT"/rtl/slice/*.sv \
  "$ROOT"/rtl/top/*.sv \
  "$ROOT/tests/slice/ICGx1_ASAP7_75t_R.v" \
  "$ROOT/tests/top/$TEST.sv"

"$BUILD/obj/V$TEST" +verilator+seed+"$SEED"
