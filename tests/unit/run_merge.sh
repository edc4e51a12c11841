#!/usr/bin/env bash
# Merge unit test runner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/merge"
threads=${THREADS:-2}
mkdir -p "$build"

sources=(
  "$root/rtl/bvhb_pkg.sv"
  "$root/rtl/bvhb_merge_queue.sv"
  "$root/rtl/bvhb_merge_selector.sv"
  "$root/rtl/bvhb_merge_stage.sv"
  "$root/rtl/bvhb_merge_realign.sv"
  "$root/rtl/bvhb_merge_reader.sv"
  "$root/rtl/bvhb_merge.sv"
  "$root/tests/unit/merge_tb.sv"
)

# Build and run the bench at one width on a list of sources. SIMULATOR names
# the simulator's compile-and-run command (see tools/), else Verilator builds it.
run_bench() {
  local name=$1 width=$2
  shift 2
  local log="$build/$name.log"
  echo "run_merge: $name (MERGE_WIDTH = $width)"
  if [[ -n "${SIMULATOR:-}" ]]; then
    $SIMULATOR "$@" --top merge_tb -GMERGE_WIDTH="$width" > "$log" 2>&1
  else
    verilator --binary --timing -Wno-fatal -j "$threads" --top-module merge_tb \
      -GMERGE_WIDTH="$width" -Mdir "$build/obj_$name" "$@" > "$build/$name.build.log" 2>&1
    "$build/obj_$name/Vmerge_tb" > "$log" 2>&1
  fi
}

# Run the bench and expect it to pass
expect_pass() {
  local name=$1
  if run_bench "$@"; then
    grep '^merge_tb:' "$build/$name.log"
  else
    grep -E '^merge_tb:|FAIL|Error' "$build/$name.log" | head -20
    echo "run_merge: $name failed"
    exit 1
  fi
}

# Run the bench on a broken copy and expect the given message
expect_fail() {
  local name=$1 message=$2 width=$3
  shift 3
  if run_bench "$name" "$width" "$@"; then
    echo "run_merge: $name passed on a broken design"
    exit 1
  fi
  if ! grep -q "$message" "$build/$name.log"; then
    echo "run_merge: $name failed without '$message'"
    tail -5 "$build/$name.log"
    exit 1
  fi
  echo "run_merge: $name failed as expected ('$message')"
}

expect_pass width8 8 "${sources[@]}"
expect_pass width4 4 "${sources[@]}"

# Break the queue depth: a side taken every cycle must starve
mkdir -p "$build/shallow"
sed 's/READ_LATENCY + 2 + GROUPS_PER_WORD - 1/READ_LATENCY + 1 + GROUPS_PER_WORD - 1/' \
  "$root/rtl/bvhb_merge.sv" > "$build/shallow/bvhb_merge.sv"
cmp -s "$root/rtl/bvhb_merge.sv" "$build/shallow/bvhb_merge.sv" && { echo "run_merge: queue depth edit missed"; exit 1; }
expect_fail shallow "empty queue" 8 "${sources[@]/$root\/rtl\/bvhb_merge.sv/$build/shallow/bvhb_merge.sv}"

# Break the drain path: one register per stage loses keys in passes 1 and 2
mkdir -p "$build/short_drain"
sed 's/\.DRAIN_DELAY(WIDTH - 1 - s)/.DRAIN_DELAY((s == WIDTH - 1) ? 0 : 1)/' \
  "$root/rtl/bvhb_merge.sv" > "$build/short_drain/bvhb_merge.sv"
cmp -s "$root/rtl/bvhb_merge.sv" "$build/short_drain/bvhb_merge.sv" && { echo "run_merge: drain edit missed"; exit 1; }
expect_fail short_drain "pass 1 word" 8 "${sources[@]/$root\/rtl\/bvhb_merge.sv/$build/short_drain/bvhb_merge.sv}"

echo "run_merge: all runs passed"
