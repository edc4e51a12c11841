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
  "$root/rtl/bvhb_key_buffer.sv"
  "$root/rtl/bvhb_sram_128x64.sv"
  "$root/rtl/bvhb_clock_gate.sv"
  "$root/tb/models/fakeram7_128x64.sv"
  "$root/tests/unit/clock_gate_model.sv"
  "$root/tests/unit/merge_tb.sv"
)

# Build the bench at one width. SIMULATOR names the simulator's
# compile-and-run command (see tools/); without it Verilator builds a binary.
build_bench() {
  local name=$1 width=$2 real=$3
  shift 3
  printf '%s\n' "$@" > "$build/$name.files"
  echo "-GMERGE_WIDTH=$width -GREAL_BUFFERS=$real" > "$build/$name.parameters"
  if [[ -z "${SIMULATOR:-}" ]]; then
    echo "run_merge: build $name (MERGE_WIDTH = $width, REAL_BUFFERS = $real)"
    rm -rf "$build/obj_$name"
    if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module merge_tb \
        $(cat "$build/$name.parameters") -Mdir "$build/obj_$name" "$@" > "$build/$name.build.log" 2>&1; then
      grep -m5 Error "$build/$name.build.log"
      echo "run_merge: build of $name failed"
      exit 1
    fi
  fi
}

# Run a built bench with plusargs, the log named after the run
run_bench() {
  local name=$1 run=$2
  shift 2
  echo "run_merge: run $run $*"
  rm -f "$build/$run.log"
  if [[ -n "${SIMULATOR:-}" ]]; then
    $SIMULATOR $(cat "$build/$name.files") --top merge_tb $(cat "$build/$name.parameters") \
      "$@" > "$build/$run.log" 2>&1
  else
    "$build/obj_$name/Vmerge_tb" "$@" > "$build/$run.log" 2>&1
  fi
}

# Run and expect every case to pass
expect_pass() {
  local name=$1 run=$2
  if run_bench "$@"; then
    grep '^merge_tb:' "$build/$run.log"
  else
    grep -E '^merge_tb:|FAIL|rror' "$build/$run.log" | head -20
    echo "run_merge: $run failed"
    exit 1
  fi
}

# Run a broken copy and expect the given message
expect_fail() {
  local name=$1 run=$2 message=$3
  if run_bench "$name" "$run"; then
    echo "run_merge: $run passed on a broken design"
    exit 1
  fi
  if ! grep -q "$message" "$build/$run.log"; then
    echo "run_merge: $run failed without '$message'"
    tail -5 "$build/$run.log"
    exit 1
  fi
  echo "run_merge: $run failed as expected ('$message')"
}

# Copy one RTL file with one edit, and refuse an edit that matched nothing
broken_copy() {
  local name=$1 file=$2 edit=$3
  mkdir -p "$build/$name"
  sed "$edit" "$root/rtl/$file" > "$build/$name/$file"
  if cmp -s "$root/rtl/$file" "$build/$name/$file"; then
    echo "run_merge: the edit for $name matched nothing"
    exit 1
  fi
}

build_bench width8 8 0 "${sources[@]}"
expect_pass width8 width8_seed1 +seed=1
expect_pass width8 width8_seed2 +seed=2
build_bench width4 4 0 "${sources[@]}"
expect_pass width4 width4_seed1 +seed=1

# Run both widths on the key buffer RTL and its macro models
build_bench width8_buffer 8 1 "${sources[@]}"
expect_pass width8_buffer width8_buffer +seed=3
build_bench width4_buffer 4 1 "${sources[@]}"
expect_pass width4_buffer width4_buffer +seed=4

# Break the queue depth, so that a side taken every cycle starves
broken_copy shallow bvhb_merge.sv 's/READ_LATENCY + 2 + GROUPS_PER_WORD - 1/READ_LATENCY + 1 + GROUPS_PER_WORD - 1/'
build_bench shallow 8 0 "${sources[@]/$root\/rtl\/bvhb_merge.sv/$build/shallow/bvhb_merge.sv}"
expect_fail shallow shallow "empty queue"

# Give every stage one drain register, which loses keys in passes 1 and 2
broken_copy short_drain bvhb_merge.sv 's/\.DRAIN_DELAY(WIDTH - 1 - s)/.DRAIN_DELAY((s == WIDTH - 1) ? 0 : 1)/'
build_bench short_drain 8 0 "${sources[@]/$root\/rtl\/bvhb_merge.sv/$build/short_drain/bvhb_merge.sv}"
expect_fail short_drain short_drain "pass 1 word"

# Hold the read enable of buffer A high, which reads A while idle and in passes 2, 4 and 6
broken_copy read_a_always bvhb_merge_reader.sv "s/a_read_enable <= .*;/a_read_enable <= 1'b1;/"
build_bench read_a_always 8 0 "${sources[@]/$root\/rtl\/bvhb_merge_reader.sv/$build/read_a_always/bvhb_merge_reader.sv}"
expect_fail read_a_always read_a_always "buffer A read while the unit is idle"

# Read buffer B at the start of every pass, which adds a read of B word 0 to passes 1, 3, 5 and 7
broken_copy read_b_first bvhb_merge_reader.sv "s/b_read_enable <= !pass_next\[0\];/b_read_enable <= 1'b1;/"
build_bench read_b_first 8 0 "${sources[@]/$root\/rtl\/bvhb_merge_reader.sv/$build/read_b_first/bvhb_merge_reader.sv}"
expect_fail read_b_first read_b_first "buffer B read in pass 1, which reads only buffer A"

echo "run_merge: all runs passed"
