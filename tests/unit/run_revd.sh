#!/usr/bin/env bash
# Revision D gated stack unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/revd_unit
threads=2
rm -rf "$build"
mkdir -p "$build"

# Patch copies of revisions C and D
tests/revd/sources.sh "$build"

# Rename revision C's stack, which is the ungated reference
echo "run_revd: renaming revision C's stack"
sed 's/^module bvhb_emitter_stack$/module bvhb_emitter_stack_ungated/' "$build/revc/rtl/bvhb_emitter_stack.sv" \
  > "$build/ungated_stack.sv"
if [ "$(diff "$build/revc/rtl/bvhb_emitter_stack.sv" "$build/ungated_stack.sv" | grep -c '^>' || true)" -ne 1 ]; then
  echo "run_revd: FAIL, the module line of revision C's stack was not found"
  exit 1
fi

# Sources of the bench around one copy of the gated stack
sources() {
  echo "$build/revd/rtl/bvhb_pkg.sv $build/revd/rtl/bvhb_clock_gate.sv tests/unit/clock_gate_model.sv $1" \
    "$build/ungated_stack.sv tests/unit/revd_stack_tb.sv"
}

# Build and run the bench in two states, as the other unit tests are built
# Sets exit_status to the run's exit status, or 1 if the build fails.
run_stack() {
  local name=$1 stack=$2
  echo "run_revd: building $name"
  if ! verilator --binary --timing --timescale 1ps/1ps -j "$threads" --assert -Wno-fatal -Wno-lint -Wno-style \
      --top-module revd_stack_tb --Mdir "$build/$name" -o revd_stack_tb $(sources "$stack") \
      > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "run_revd: $name did not build"
    exit_status=1
    return
  fi
  echo "run_revd: running $name"
  "$build/$name/revd_stack_tb" +verilator+seed+"${SEED:-1}" > "$build/$name.log" 2>&1 && exit_status=0 \
    || exit_status=$?
}

# Run the bench in four states, where an unknown enable or level after reset would show
run_four_state() {
  local name=$1 stack=$2
  echo "run_revd: simulating $name in four states"
  SIM_THREADS=$threads timeout 600 tools/simulate.sh revd_stack_tb "$build/revd/rtl" $(sources "$stack") \
    > "$build/$name.log" 2>&1 && exit_status=0 || exit_status=$?
}

# Require the pass line and no error
judge_pass() {
  local name=$1
  grep "^revd_stack: PASS" "$build/$name.log" || true
  if [ "$exit_status" -eq 0 ] && grep -q "^revd_stack: PASS" "$build/$name.log" \
      && ! grep -q "^ERROR" "$build/$name.log"; then
    echo "run_revd: $name passed"
  else
    tail -n 5 "$build/$name.log"
    echo "run_revd: $name FAILED (log $build/$name.log)"
    return 1
  fi
}

# Make a broken copy of the gated stack with a one-line edit
break_copy() {
  local name=$1 edit=$2 changed
  mkdir -p "$build/$name.rtl"
  sed "$edit" "$build/revd/rtl/bvhb_emitter_stack.sv" > "$build/$name.rtl/bvhb_emitter_stack.sv"
  changed=$(diff "$build/revd/rtl/bvhb_emitter_stack.sv" "$build/$name.rtl/bvhb_emitter_stack.sv" \
    | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "run_revd: the edit for $name changed $changed lines instead of 1"
    return 1
  fi
}

# Require a failure with the given message
judge_fail() {
  local name=$1 message=$2
  if [ "$exit_status" -eq 0 ] || grep -q "^revd_stack: PASS" "$build/$name.log"; then
    echo "run_revd: $name passed on a broken stack (exit status $exit_status)"
    return 1
  fi
  if ! grep -q "^ERROR cycle [0-9]*: $message" "$build/$name.log" \
      || ! grep -q "^revd_stack: FAIL" "$build/$name.log"; then
    tail -n 5 "$build/$name.log"
    echo "run_revd: $name failed without '$message'"
    return 1
  fi
  if grep -q "^revd_stack: FAIL ([0-9]* errors, 0 cycles with other outputs)" "$build/$name.log"; then
    grep "^revd_stack: FAIL" "$build/$name.log"
    echo "run_revd: $name failed without a difference at the outputs"
    return 1
  fi
  grep -m 1 "^ERROR" "$build/$name.log"
  echo "run_revd: $name failed as it must ($(sed -n 's/^revd_stack: FAIL (\(.*\))$/\1/p' "$build/$name.log"))"
}

failed=()
exit_status=1

# Run the gated stack of revision D in two and four states
stack="$build/revd/rtl/bvhb_emitter_stack.sv"
if ! { run_stack gated "$stack" && judge_pass gated; }; then
  failed+=(gated)
fi
if ! { run_four_state gated_four_state "$stack" && judge_pass gated_four_state; }; then
  failed+=(gated_four_state)
fi

# Enable each lower group an entry too late
# Taking group g's enable from entry 4g misses the push that first fills entry 4g.
name=late_group
if ! { break_copy "$name" 's/stack_level\[FIRST_ENTRY - 1\]/stack_level[FIRST_ENTRY]/' \
       && run_stack "$name" "$build/$name.rtl/bvhb_emitter_stack.sv" \
       && judge_fail "$name" "stack entry 4 level 31, ungated"; }; then
  failed+=("$name")
fi

# Clock the top group on pushes alone, which misses every pop
name=top_group_on_push
if ! { break_copy "$name" 's/^      assign group_enable = running | reset;$/      assign group_enable = push | reset;/' \
       && run_stack "$name" "$build/$name.rtl/bvhb_emitter_stack.sv" \
       && judge_fail "$name" "stack entry 0 level"; }; then
  failed+=("$name")
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_revd: FAIL (${failed[*]})"
  exit 1
fi
echo "run_revd: PASS"
