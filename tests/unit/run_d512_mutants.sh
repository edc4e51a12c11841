#!/usr/bin/env bash
# bvhb_512 mutant unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/d512_mutants
threads=2
rm -rf "$build"
mkdir -p "$build"

# Patch a copy of rtl/ to bvhb_512, with the models of its macros
tests/d512/sources.sh "$build"
rtl="$build/d512/rtl"
models="$build/bench/tb/models"

# Hold the clear bench's copy of the snapshot wiring to the patched top
for line in \
    'assign status_core = {chunks_done[31:16], errors, last_latency, chunks_done[15:0], phase};' \
    '.status_chunks({status_fab[53:38], status_fab[19:4]}),'; do
  if ! grep -qF "$line" "$rtl/bvhb.sv" || ! grep -qF "$line" tests/unit/revc_clear_tb.sv; then
    echo "run_d512_mutants: FAIL, the clear bench and the patched top differ in '$line'"
    exit 1
  fi
done

# Make the ungated reference from the derivative's own stack, with every group's clock gate held open
echo "run_d512_mutants: making the ungated stack"
sed -e 's/^module bvhb_emitter_stack$/module bvhb_emitter_stack_ungated/' \
  -e "s/\.enable(group_enable),/.enable(1'b1),/" "$rtl/bvhb_emitter_stack.sv" > "$build/ungated_stack.sv"
if [ "$(diff "$rtl/bvhb_emitter_stack.sv" "$build/ungated_stack.sv" | grep -c '^>' || true)" -ne 2 ]; then
  echo "run_d512_mutants: FAIL, the module line and the group gate's enable of the stack were not both found"
  exit 1
fi

# Sources of each bench in a folder of RTL
clear_sources() {
  local folder=$1
  echo "$folder/bvhb_pkg.sv $folder/bvhb_sync.sv $folder/bvhb_clock_gate.sv $folder/bvhb_handshake.sv" \
    "$folder/bvhb_control.sv $folder/bvhb_revision.sv $folder/bvhb_regs.sv tests/unit/clock_gate_model.sv" \
    "tests/unit/tie_cell_model.sv tests/unit/revc_clear_tb.sv"
}

merge_sources() {
  local folder=$1
  echo "$folder/bvhb_pkg.sv $folder/bvhb_merge_queue.sv $folder/bvhb_merge_selector.sv $folder/bvhb_merge_stage.sv" \
    "$folder/bvhb_merge_realign.sv $folder/bvhb_merge_reader.sv $folder/bvhb_merge.sv $folder/bvhb_key_buffer.sv" \
    "$folder/bvhb_sram_64x256.sv $folder/bvhb_clock_gate.sv $models/fakeram7_64x256.sv tests/unit/clock_gate_model.sv" \
    "tests/unit/merge_tb.sv"
}

stack_sources() {
  local folder=$1
  echo "$folder/bvhb_pkg.sv $folder/bvhb_clock_gate.sv tests/unit/clock_gate_model.sv" \
    "$folder/bvhb_emitter_stack.sv $build/ungated_stack.sv tests/unit/revd_stack_tb.sv"
}

# Simulate one bench in four states
# Sets exit_status to the run's exit status.
simulate() {
  local name=$1 top=$2 folder=$3 sources=$4
  shift 4
  echo "run_d512_mutants: simulating $name"
  SIM_THREADS=$threads timeout 900 tools/simulate.sh "$top" "$folder" +define+REVISION_D +define+BVHB_512 \
    $sources "$@" > "$build/$name.log" 2>&1 && exit_status=0 || exit_status=$?
}

run_clear() {
  local name=$1 folder=$2
  simulate "$name" revc_clear_tb "$folder" "$(clear_sources "$folder")"
}

run_merge() {
  local name=$1 folder=$2
  simulate "$name" merge_tb "$folder" "$(merge_sources "$folder")" -GMERGE_WIDTH=8 -GREAL_BUFFERS=1 +seed=1
}

run_stack() {
  local name=$1 folder=$2
  simulate "$name" revd_stack_tb "$folder" "$(stack_sources "$folder")" +seed=1
}

# Require the bench's pass line and no error
judge_pass() {
  local name=$1 pass_line=$2
  grep -E "^(revc_clear_tb: (PASS|FAIL)|merge_tb: ([0-9]* passed|MERGE_WIDTH)|revd_stack: ([0-9]* roots|PASS|FAIL))" \
    "$build/$name.log" | sed 's/^/  /' || true
  if [ "$exit_status" -eq 0 ] && grep -q "$pass_line" "$build/$name.log" \
      && ! grep -q "ERROR\|FAIL" "$build/$name.log"; then
    echo "run_d512_mutants: $name passed"
  else
    tail -n 5 "$build/$name.log"
    echo "run_d512_mutants: $name FAILED (log $build/$name.log)"
    return 1
  fi
}

# Require a failure with the given message
judge_fail() {
  local name=$1 pass_line=$2 message=$3
  if [ "$exit_status" -eq 0 ] || grep -q "$pass_line" "$build/$name.log"; then
    echo "run_d512_mutants: $name passed on a mutated copy (exit status $exit_status)"
    return 1
  fi
  if ! grep -q "$message" "$build/$name.log"; then
    tail -n 5 "$build/$name.log"
    echo "run_d512_mutants: $name failed without '$message'"
    return 1
  fi
  echo "  $(grep -m 1 "$message" "$build/$name.log" | sed 's/^ *//')"
  grep -E "^(revc_clear_tb|merge_tb|revd_stack): ([0-9]* passed|FAIL)" "$build/$name.log" | sed 's/^/  /' || true
  echo "run_d512_mutants: $name failed as it must"
}

# Copy the patched RTL with an edit of one file that changes the given number of lines
mutate_copy() {
  local name=$1 file=$2 lines=$3 edit=$4 changed
  mkdir -p "$build/$name.rtl"
  cp "$rtl"/*.sv "$build/$name.rtl/"
  sed -i "$edit" "$build/$name.rtl/$file"
  changed=$(diff "$rtl/$file" "$build/$name.rtl/$file" | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "run_d512_mutants: the edit for $name changed $changed lines of $file instead of $lines"
    return 1
  fi
}

clear_pass='^revc_clear_tb: PASS'
merge_pass='^merge_tb: 19 passed, 0 failed'
stack_pass='^revd_stack: PASS (.*depth 30 reached)'
failed=()
exit_status=1

# Run the three benches on the derivative
if ! { run_clear clear "$rtl" && judge_pass clear "$clear_pass"; }; then
  failed+=(clear)
fi
if ! { run_merge merge "$rtl" && judge_pass merge "$merge_pass"; }; then
  failed+=(merge)
fi
if ! { run_stack stack "$rtl" && judge_pass stack "$stack_pass"; }; then
  failed+=(stack)
fi

# Hold bit 31 of the chunk count at 0 (sign-off's mutant 11)
# Reset and clear already write 0 there, so the increment is the one line to change.
name=count_bit_31_low
if ! { mutate_copy "$name" bvhb_control.sv 1 \
         "s/chunks_done <= chunks_done + 32'd1;/chunks_done <= {1'b0, chunks_done[30:0] + 31'd1};/" \
       && run_clear "$name" "$build/$name.rtl" \
       && judge_fail "$name" "$clear_pass" "ERROR carry into bit 31: CHUNKS read 00000000, expected 80000000"; }; then
  failed+=("$name")
fi

# Hold bit 9 of the stack's current count at 0 (sign-off's mutant 27)
# The leaf load writes 1 there, so the load of the merged count is the one line to change. Only
# the root of a full chunk carries 512 into the register, and the bench reads it there.
name=current_count_bit_9_low
if ! { mutate_copy "$name" bvhb_emitter_stack.sv 1 \
         "s/current_count <= merged_count;/current_count <= {1'b0, merged_count[8:0]};/" \
       && run_stack "$name" "$build/$name.rtl" \
       && judge_fail "$name" "$stack_pass" \
            "ERROR cycle [0-9]*: current subtree after the root counts 0 leaves, expected 512"; }; then
  failed+=("$name")
fi

# Read buffer B at the start of every pass (sign-off's mutant 107)
name=read_b_first
if ! { mutate_copy "$name" bvhb_merge_reader.sv 1 "s/b_read_enable <= !pass_next\[0\];/b_read_enable <= 1'b1;/" \
       && run_merge "$name" "$build/$name.rtl" \
       && judge_fail "$name" "$merge_pass" "buffer B read in pass 1, which reads only buffer A"; }; then
  failed+=("$name")
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_d512_mutants: FAIL (${failed[*]})"
  exit 1
fi
echo "run_d512_mutants: PASS"
