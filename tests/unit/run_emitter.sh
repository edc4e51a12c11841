#!/usr/bin/env bash
# Emitter unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/emitter"
mkdir -p "$build"

sources=(
  "$root/rtl/bvhb_pkg.sv"
  "$root/rtl/bvhb_emitter_fetch.sv"
  "$root/rtl/bvhb_emitter_stack.sv"
  "$root/rtl/bvhb_emitter.sv"
  "$root/tests/unit/emitter_tb.sv"
)

# Lint the unit
echo "run_emitter: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module bvhb_emitter "${sources[@]:0:4}"

# Build and run the testbench
echo "run_emitter: build"
verilator --binary --timing --timescale 1ps/1ps -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module emitter_tb --Mdir "$build/obj" "${sources[@]}" > "$build/build.log"

echo "run_emitter: simulate"
"$build/obj/Vemitter_tb" +verilator+seed+"${SEED:-1}" | tee "$build/sim.log"
grep -q "emitter: PASS" "$build/sim.log"
