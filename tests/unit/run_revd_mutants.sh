#!/usr/bin/env bash
# Revision D mutant unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build="$root/build/revd_mutants"
threads=2
rm -rf "$build"
mkdir -p "$build"

# Patch a copy of the RTL with revisions B, C and D
echo "run_revd_mutants: patching a copy of rtl/"
cp -r rtl "$build/rtl"
for patch_file in eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch; do
  if ! patch -p1 --no-backup-if-mismatch -d "$build" < "$patch_file" >> "$build/patch.log" 2>&1; then
    cat "$build/patch.log"
    echo "run_revd_mutants: FAIL, $patch_file does not apply"
    exit 1
  fi
done

# Hold the clear bench's copy of the snapshot wiring to the patched top
for line in \
    'assign status_core = {chunks_done[31:16], errors, last_latency, chunks_done[15:0], phase};' \
    '.status_chunks({status_fab[53:38], status_fab[19:4]}),'; do
  if ! grep -qF "$line" "$build/rtl/bvhb.sv" || ! grep -qF "$line" tests/unit/revc_clear_tb.sv; then
    echo "run_revd_mutants: FAIL, the clear bench and the patched top differ in '$line'"
    exit 1
  fi
done

# Sources of each bench in a folder of RTL
clear_sources() {
  local rtl=$1
  echo "$rtl/bvhb_pkg.sv $rtl/bvhb_sync.sv $rtl/bvhb_clock_gate.sv $rtl/bvhb_handshake.sv $rtl/bvhb_control.sv" \
    "$rtl/bvhb_revision.sv $rtl/bvhb_regs.sv tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv" \
    "tests/unit/revc_clear_tb.sv"
}

merge_sources() {
  local rtl=$1
  echo "$rtl/bvhb_pkg.sv $rtl/bvhb_merge_queue.sv $rtl/bvhb_merge_selector.sv $rtl/bvhb_merge_stage.sv" \
    "$rtl/bvhb_merge_realign.sv $rtl/bvhb_merge_reader.sv $rtl/bvhb_merge.sv $rtl/bvhb_key_buffer.sv" \
    "$rtl/bvhb_sram_128x64.sv $rtl/bvhb_clock_gate.sv tb/models/fakeram7_128x64.sv tests/unit/clock_gate_model.sv" \
    "tests/unit/merge_tb.sv"
}

# Build a bench for revision D in two states and run it
# Sets exit_status to the run's exit status, or returns 1 if the build fails. The C++ is compiled
# without optimization, which halves the build, because each run takes only milliseconds.
run_bench() {
  local name=$1 top=$2 options=$3 sources=$4
  shift 4
  echo "run_revd_mutants: building $name"
  if ! verilator --binary --timing -j "$threads" +define+REVISION_D $options --top-module "$top" \
      -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
      -Mdir "$build/$name" -o "$top" $sources > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "run_revd_mutants: $name did not build"
    return 1
  fi
  echo "run_revd_mutants: running $name"
  "$build/$name/$top" "$@" > "$build/$name.log" 2>&1 && exit_status=0 || exit_status=$?
}

run_clear() {
  local name=$1 rtl=$2
  run_bench "$name" revc_clear_tb "--timescale 1ps/1ps" "$(clear_sources "$rtl")"
}

run_merge() {
  local name=$1 rtl=$2
  run_bench "$name" merge_tb "-Wno-fatal -GMERGE_WIDTH=8 -GREAL_BUFFERS=0" "$(merge_sources "$rtl")" +seed=1
}

# Require the bench's pass line and no error
judge_pass() {
  local name=$1 pass_line=$2
  grep -E "^(revc_clear_tb|merge_tb): [0-9]* passed|^revc_clear_tb: (PASS|FAIL)" "$build/$name.log" || true
  if [ "$exit_status" -eq 0 ] && grep -q "$pass_line" "$build/$name.log" \
      && ! grep -q "ERROR\|%Error" "$build/$name.log"; then
    echo "run_revd_mutants: $name passed"
  else
    tail -n 5 "$build/$name.log"
    echo "run_revd_mutants: $name FAILED (log $build/$name.log)"
    return 1
  fi
}

# Require a failure with the given message
judge_fail() {
  local name=$1 pass_line=$2 message=$3
  if [ "$exit_status" -eq 0 ] || grep -q "$pass_line" "$build/$name.log"; then
    echo "run_revd_mutants: $name passed on a mutated design (exit status $exit_status)"
    return 1
  fi
  if ! grep -q "$message" "$build/$name.log"; then
    tail -n 5 "$build/$name.log"
    echo "run_revd_mutants: $name failed without '$message'"
    return 1
  fi
  grep -m 1 "$message" "$build/$name.log"
  echo "run_revd_mutants: $name failed as it must"
}

# Make a mutated copy of the patched RTL with an edit of the given number of lines
mutate_copy() {
  local name=$1 file=$2 lines=$3 edit=$4 changed
  mkdir -p "$build/$name.rtl"
  cp "$build/rtl/"*.sv "$build/$name.rtl/"
  sed -i "$edit" "$build/$name.rtl/$file"
  changed=$(diff "$build/rtl/$file" "$build/$name.rtl/$file" | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "run_revd_mutants: the edit for $name changed $changed lines instead of $lines"
    return 1
  fi
}

clear_pass='^revc_clear_tb: PASS'
merge_pass='^merge_tb: [0-9]* passed, 0 failed'
failed=()
exit_status=1

# Run both benches on revision D
if ! { run_clear clear "$build/rtl" && judge_pass clear "$clear_pass"; }; then
  failed+=(clear)
fi
if ! { run_merge merge "$build/rtl" && judge_pass merge "$merge_pass"; }; then
  failed+=(merge)
fi

# Hold bit 31 of the count at 0 (sign-off's mutant 11)
# Reset and clear already write 0 there, so the increment is the one line to change.
name=count_bit_31_low
if ! { mutate_copy "$name" bvhb_control.sv 1 \
         "s/chunks_done <= chunks_done + 32'd1;/chunks_done <= {1'b0, chunks_done[30:0] + 31'd1};/" \
       && run_clear "$name" "$build/$name.rtl" \
       && judge_fail "$name" "$clear_pass" "ERROR carry into bit 31: CHUNKS read 00000000, expected 80000000"; }; then
  failed+=("$name")
fi

# Hold the read enable of buffer A at 1 (sign-off's mutant 96)
name=read_a_always
if ! { mutate_copy "$name" bvhb_merge_reader.sv 3 "s/a_read_enable <= .*;/a_read_enable <= 1'b1;/" \
       && run_merge "$name" "$build/$name.rtl" \
       && judge_fail "$name" "$merge_pass" "buffer A read while the unit is idle"; }; then
  failed+=("$name")
fi

# Read buffer B at the start of every pass (sign-off's mutant 106)
name=read_b_first
if ! { mutate_copy "$name" bvhb_merge_reader.sv 1 "s/b_read_enable <= !pass_next\[0\];/b_read_enable <= 1'b1;/" \
       && run_merge "$name" "$build/$name.rtl" \
       && judge_fail "$name" "$merge_pass" "buffer B read in pass 1, which reads only buffer A"; }; then
  failed+=("$name")
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_revd_mutants: FAIL (${failed[*]})"
  exit 1
fi
echo "run_revd_mutants: PASS"
