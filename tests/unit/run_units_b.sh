#!/usr/bin/env bash
# Control, register and handshake unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/units_b"
threads=2
mkdir -p "$build"

# Files of each test
declare -A sources
sources[control]="rtl/bvhb_pkg.sv rtl/bvhb_control.sv tests/unit/control_tb.sv"
sources[regs]="rtl/bvhb_pkg.sv rtl/bvhb_sync.sv rtl/bvhb_regs.sv tests/unit/regs_tb.sv"
sources[handshake]="rtl/bvhb_pkg.sv rtl/bvhb_sync.sv rtl/bvhb_handshake.sv tests/unit/handshake_tb.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(control regs handshake)
fi

failed=()
for test in "${tests[@]}"; do
  if [ -z "${sources[$test]:-}" ]; then
    echo "units_b: no test named $test"
    failed+=("$test")
    continue
  fi

  # Build the test
  echo "units_b: building $test"
  files=()
  for file in ${sources[$test]}; do
    files+=("$root/$file")
  done
  rm -rf "$build/$test"
  if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
      --top-module "${test}_tb" -Mdir "$build/$test" -o "${test}_tb" \
      "${files[@]}" > "$build/$test.build.log" 2>&1; then
    tail -n 20 "$build/$test.build.log"
    echo "units_b: $test did not build"
    failed+=("$test")
    continue
  fi

  # Run it and require its pass line
  echo "units_b: running $test"
  if "$build/$test/${test}_tb" 2>&1 | tee "$build/$test.log" \
      && grep -q "^${test}_tb: PASS" "$build/$test.log" \
      && ! grep -q "%Error" "$build/$test.log"; then
    echo "units_b: $test passed"
  else
    echo "units_b: $test FAILED"
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "units_b: FAIL (${failed[*]})"
  exit 1
fi
echo "units_b: PASS"
