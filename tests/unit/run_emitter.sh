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

# Run the bench on a copy with a wrong stack level reset
# The ports cannot show this change, so the bench must refuse it through its check of the levels.
echo "run_emitter: copy with the stack levels reset to 0, which must fail"
mkdir -p "$build/level_reset"
copy="$build/level_reset/bvhb_emitter_stack.sv"
sed 's/^        stack_level\[entry\] <= LEVEL_EMPTY;$/        stack_level[entry] <= 5'"'"'d0;/' \
  "$root/rtl/bvhb_emitter_stack.sv" > "$copy"
changed=$(diff "$root/rtl/bvhb_emitter_stack.sv" "$copy" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "run_emitter: FAIL, the edit of the level reset changed $changed lines instead of 1"
  exit 1
fi
verilator --binary --timing --timescale 1ps/1ps -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module emitter_tb --Mdir "$build/level_reset/obj" "${sources[0]}" "${sources[1]}" "$copy" \
  "${sources[3]}" "${sources[4]}" > "$build/level_reset/build.log"
if "$build/level_reset/obj/Vemitter_tb" +verilator+seed+"${SEED:-1}" > "$build/level_reset/sim.log" 2>&1 \
    && grep -q "emitter: PASS" "$build/level_reset/sim.log"; then
  echo "run_emitter: FAIL, the copy with the wrong level reset passed"
  exit 1
fi
if ! grep -q "ERROR first reset: stack entry 0 holds level 0 after reset" "$build/level_reset/sim.log"; then
  tail -n 5 "$build/level_reset/sim.log"
  echo "run_emitter: FAIL, the copy failed without the level check"
  exit 1
fi
if grep "ERROR" "$build/level_reset/sim.log" | grep -v -q "after reset"; then
  grep "ERROR" "$build/level_reset/sim.log" | grep -v "after reset" | head -n 5
  echo "run_emitter: FAIL, the copy also failed other checks"
  exit 1
fi
grep "ERROR .*after reset" "$build/level_reset/sim.log"
echo "run_emitter: copy with the wrong level reset fails as it must"
echo "run_emitter: PASS"
