#!/usr/bin/env bash
# bvhb_512 merge and gated stack unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/d512_unit
threads=2
rm -rf "$build"
mkdir -p "$build"

# Patch a copy of rtl/ to bvhb_512, with the models of its macros
tests/d512/sources.sh "$build"
rtl="$build/d512/rtl"
models="$build/bench/tb/models"

# Sources of each bench in a folder of RTL
merge_sources() {
  local folder=$1
  echo "$folder/bvhb_pkg.sv $folder/bvhb_merge_queue.sv $folder/bvhb_merge_selector.sv $folder/bvhb_merge_stage.sv" \
    "$folder/bvhb_merge_realign.sv $folder/bvhb_merge_reader.sv $folder/bvhb_merge.sv $folder/bvhb_key_buffer.sv" \
    "$folder/bvhb_sram_64x256.sv $folder/bvhb_clock_gate.sv $models/fakeram7_64x256.sv tests/unit/clock_gate_model.sv" \
    "tests/unit/merge_tb.sv"
}

stack_sources() {
  local stack=$1
  echo "$rtl/bvhb_pkg.sv $rtl/bvhb_clock_gate.sv tests/unit/clock_gate_model.sv $stack $build/ungated_stack.sv" \
    "tests/unit/revd_stack_tb.sv"
}

# Simulate one bench in four states
# Sets exit_status to the run's exit status.
simulate() {
  local name=$1 top=$2 library=$3 sources=$4
  shift 4
  echo "run_d512: simulating $name"
  SIM_THREADS=$threads timeout 900 tools/simulate.sh "$top" "$library" +define+REVISION_D +define+BVHB_512 \
    $sources "$@" > "$build/$name.log" 2>&1 && exit_status=0 || exit_status=$?
}

run_merge() {
  local name=$1 folder=$2 width=$3 real=$4 seed=$5
  simulate "$name" merge_tb "$folder" "$(merge_sources "$folder")" -GMERGE_WIDTH="$width" -GREAL_BUFFERS="$real" \
    +seed="$seed"
}

run_stack() {
  local name=$1 stack=$2 seed=$3
  simulate "$name" revd_stack_tb "$rtl" "$(stack_sources "$stack")" +seed="$seed"
}

# Require the pass line, the derivative's sizes and no error
judge_pass() {
  local name=$1 pass_line=$2 sizes_line=$3
  grep -E "^merge_tb: (MERGE_WIDTH|cycles per pass|[0-9]* passed)|^revd_stack: ([0-9]* entries|PASS|FAIL)" \
    "$build/$name.log" | sed 's/^/  /' || true
  if [ "$exit_status" -eq 0 ] && grep -q "$pass_line" "$build/$name.log" && grep -q "$sizes_line" "$build/$name.log" \
      && ! grep -q "^ERROR\|FAIL" "$build/$name.log"; then
    echo "run_d512: $name passed"
  else
    tail -n 5 "$build/$name.log"
    echo "run_d512: $name FAILED (log $build/$name.log)"
    return 1
  fi
}

# Require a failure with the given message
judge_fail() {
  local name=$1 pass_line=$2 message=$3
  if [ "$exit_status" -eq 0 ] || grep -q "$pass_line" "$build/$name.log"; then
    echo "run_d512: $name passed on a broken copy (exit status $exit_status)"
    return 1
  fi
  if ! grep -q "$message" "$build/$name.log"; then
    tail -n 5 "$build/$name.log"
    echo "run_d512: $name failed without '$message'"
    return 1
  fi
  if grep -q "^revd_stack: FAIL ([0-9]* errors, 0 cycles with other outputs)" "$build/$name.log"; then
    echo "run_d512: $name failed without a difference at the stack's outputs"
    return 1
  fi
  echo "  $(grep -m 1 "$message" "$build/$name.log" | sed 's/^ *//')"
  grep "^revd_stack: FAIL" "$build/$name.log" | sed 's/^/  /' || true
  echo "run_d512: $name failed as it must"
}

# Copy the patched RTL with an edit of one file that changes the given number of lines
broken_copy() {
  local name=$1 file=$2 lines=$3 edit=$4 changed
  mkdir -p "$build/$name.rtl"
  cp "$rtl"/*.sv "$build/$name.rtl/"
  sed -i "$edit" "$build/$name.rtl/$file"
  changed=$(diff "$rtl/$file" "$build/$name.rtl/$file" | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "run_d512: the edit for $name changed $changed lines of $file instead of $lines"
    return 1
  fi
}

merge_pass='^merge_tb: 19 passed, 0 failed'
merge_sizes='^merge_tb: MERGE_WIDTH = [48], .*, 6 passes over 64 words of 30-bit keys$'
stack_pass='^revd_stack: PASS (.*depth 30 reached)'
stack_sizes='^revd_stack: 30 entries, chunks of up to 512$'
failed=()
exit_status=1

# Merge six passes at both widths, on buffer models and on the key buffer with its macro
for run in 8:0:1 8:0:2 4:0:1 8:1:3 4:1:4; do
  IFS=: read -r width real seed <<< "$run"
  name="merge_w${width}_r${real}_s${seed}"
  if ! { run_merge "$name" "$rtl" "$width" "$real" "$seed" && judge_pass "$name" "$merge_pass" "$merge_sizes"; }; then
    failed+=("$name")
  fi
done

# Break the merge: a queue one group short, one drain register a stage, stray reads, a seventh pass
# and the key buffer's lanes
# Each entry is name@file@lines changed@edit@real buffers@message.
merge_breaks=(
  "shallow@bvhb_merge.sv@1@s/READ_LATENCY + 2 + GROUPS_PER_WORD - 1/READ_LATENCY + 1 + GROUPS_PER_WORD - 1/@0@empty queue"
  "short_drain@bvhb_merge.sv@1@s/\.DRAIN_DELAY(WIDTH - 1 - s)/.DRAIN_DELAY((s == WIDTH - 1) ? 0 : 1)/@0@pass 1 word"
  "read_a_always@bvhb_merge_reader.sv@3@s/a_read_enable <= .*;/a_read_enable <= 1'b1;/@0@buffer A read while the unit is idle"
  "read_b_first@bvhb_merge_reader.sv@1@s/b_read_enable <= !pass_next\[0\];/b_read_enable <= 1'b1;/@0@buffer B read in pass 1, which reads only buffer A"
  "seven_passes@bvhb_merge.sv@1@s/localparam int LAST_PASS = 6;/localparam int LAST_PASS = 7;/@0@read outside a pass (pass 7)"
  "lane_spare_bits@bvhb_key_buffer.sv@1@s/assign lane_write_data\[lane\] = LANE_BITS'(request_data\[lane\]);/assign lane_write_data[lane] = {2'b11, request_data[lane]};/@1@spare bits set"
  "lanes_reversed@bvhb_key_buffer.sv@1@s/read_data\[lane\] <= lane_read_data\[lane\]/read_data[lane] <= lane_read_data[RUN_RECORDS - 1 - lane]/@1@pass 1 word"
)
for entry in "${merge_breaks[@]}"; do
  IFS='@' read -r name file lines edit real message <<< "$entry"
  if ! { broken_copy "$name" "$file" "$lines" "$edit" && run_merge "$name" "$build/$name.rtl" 8 "$real" 1 \
         && judge_fail "$name" "$merge_pass" "$message"; }; then
    failed+=("$name")
  fi
done

# Make the ungated reference from the derivative's own stack, with every group's clock gate held open
# The node register keeps its gate, whose enable is the register's load condition.
echo "run_d512: making the ungated stack"
sed -e 's/^module bvhb_emitter_stack$/module bvhb_emitter_stack_ungated/' \
  -e "s/\.enable(group_enable),/.enable(1'b1),/" "$rtl/bvhb_emitter_stack.sv" > "$build/ungated_stack.sv"
if [ "$(diff "$rtl/bvhb_emitter_stack.sv" "$build/ungated_stack.sv" | grep -c '^>' || true)" -ne 2 ]; then
  echo "run_d512: FAIL, the module line and the group gate's enable of the stack were not both found"
  exit 1
fi

# Gated stack against the ungated one, to the full depth of 30
for seed in 1 2; do
  name="stack_s$seed"
  if ! { run_stack "$name" "$rtl/bvhb_emitter_stack.sv" "$seed" && judge_pass "$name" "$stack_pass" "$stack_sizes"; }; then
    failed+=("$name")
  fi
done

# Break the gating: a group enabled an entry late, the top group on pushes only, one entry short
# Each entry is name@edit@message.
stack_breaks=(
  "late_group@s/stack_level\[FIRST_ENTRY - 1\]/stack_level[FIRST_ENTRY]/@ERROR cycle [0-9]*: stack entry 4 level 31, ungated"
  "top_group_on_push@s/^      assign group_enable = running | reset;$/      assign group_enable = push | reset;/@ERROR cycle [0-9]*: stack entry 0 level"
  "stack_29@s/localparam int STACK_DEPTH = 30;/localparam int STACK_DEPTH = 29;/@ERROR cycle [0-9]*: stack entry 29 level"
)
for entry in "${stack_breaks[@]}"; do
  IFS='@' read -r name edit message <<< "$entry"
  if ! { broken_copy "$name" bvhb_emitter_stack.sv 1 "$edit" \
         && run_stack "$name" "$build/$name.rtl/bvhb_emitter_stack.sv" 1 \
         && judge_fail "$name" "$stack_pass" "$message"; }; then
    failed+=("$name")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_d512: FAIL (${failed[*]})"
  exit 1
fi
echo "run_d512: PASS"
