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

# Build one bench into its own folder from the given files
build_bench() {
  local test=$1 name=$2
  shift 2
  echo "units_b: building $name"
  rm -rf "$build/$name"
  if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
      --top-module "${test}_tb" -Mdir "$build/$name" -o "${test}_tb" \
      "$@" > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "units_b: $name did not build"
    return 1
  fi
}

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
  files=()
  for file in ${sources[$test]}; do
    files+=("$root/$file")
  done
  if ! build_bench "$test" "$test" "${files[@]}"; then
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

# Run the control bench on a broken copy of the control
# The copy keeps the chunk-closed flag set when the emit phase ends. No port of the unit shows
# that, so the bench must refuse it through its check of the internal flag.
if [[ " ${tests[*]} " == *" control "* ]]; then
  name=control_flag_held
  message="chunk-closed flag set while idle"
  mkdir -p "$build/$name.rtl"
  copy="$build/$name.rtl/bvhb_control.sv"
  sed '/(state == STATE_EMIT) & emit_done/{n;s/closed <= 1'"'"'b0;/closed <= 1'"'"'b1;/}' \
    "$root/rtl/bvhb_control.sv" > "$copy"
  changed=$(diff "$root/rtl/bvhb_control.sv" "$copy" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "units_b: the edit for $name changed $changed lines instead of 1"
    failed+=("$name")
  elif ! build_bench control "$name" "$root/rtl/bvhb_pkg.sv" "$copy" "$root/tests/unit/control_tb.sv"; then
    failed+=("$name")
  else
    echo "units_b: running $name, which must fail"
    if "$build/$name/control_tb" > "$build/$name.log" 2>&1 \
        && grep -q "^control_tb: PASS" "$build/$name.log" \
        && ! grep -q "%Error" "$build/$name.log"; then
      echo "units_b: $name passed on a broken design"
      failed+=("$name")
    elif ! grep -q "ERROR $message" "$build/$name.log" \
        || ! grep -q "%Error.*control_tb: FAIL" "$build/$name.log"; then
      echo "units_b: $name failed without '$message'"
      tail -n 5 "$build/$name.log"
      failed+=("$name")
    elif grep " ERROR " "$build/$name.log" | grep -v -q "ERROR $message"; then
      echo "units_b: $name also failed other checks"
      grep " ERROR " "$build/$name.log" | grep -v "ERROR $message" | head -n 5
      failed+=("$name")
    else
      grep -m 1 "ERROR $message" "$build/$name.log"
      echo "units_b: $name failed as expected ('$message')"
    fi
  fi
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "units_b: FAIL (${failed[*]})"
  exit 1
fi
echo "units_b: PASS"
