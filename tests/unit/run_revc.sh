#!/usr/bin/env bash
# Revision C count clear unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/revc_unit"
threads=2
rm -rf "$build"
mkdir -p "$build"

# Patch a copy of the RTL with both revisions
echo "run_revc: patching a copy of rtl/"
cp -r "$root/rtl" "$build/rtl"
for patch_file in eco/revb_rtl.patch eco/revc_rtl.patch; do
  if ! patch -p1 --no-backup-if-mismatch -d "$build" < "$root/$patch_file" >> "$build/patch.log" 2>&1; then
    cat "$build/patch.log"
    echo "run_revc: FAIL, $patch_file does not apply"
    exit 1
  fi
done

# Hold the bench's copy of the snapshot wiring to the patched top
for line in \
    'assign status_core = {chunks_done[31:16], errors, last_latency, chunks_done[15:0], phase};' \
    '.status_chunks({status_fab[53:38], status_fab[19:4]}),'; do
  if ! grep -qF "$line" "$build/rtl/bvhb.sv" || ! grep -qF "$line" "$root/tests/unit/revc_clear_tb.sv"; then
    echo "run_revc: FAIL, the bench and the patched top differ in '$line'"
    exit 1
  fi
done

# Sources of the bench in a folder of RTL
sources() {
  local rtl=$1
  echo "$rtl/bvhb_pkg.sv $rtl/bvhb_sync.sv $rtl/bvhb_handshake.sv $rtl/bvhb_control.sv $rtl/bvhb_revision.sv" \
    "$rtl/bvhb_regs.sv $root/tests/unit/tie_cell_model.sv $root/tests/unit/revc_clear_tb.sv"
}

# Run the bench in two states, built by Verilator as the other unit tests are
run_two_state() {
  local name=$1 rtl=$2
  echo "run_revc: building $name"
  if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps \
      --top-module revc_clear_tb -Mdir "$build/$name" -o revc_clear_tb \
      $(sources "$rtl") > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "run_revc: $name did not build"
    return 1
  fi
  echo "run_revc: running $name"
  "$build/$name/revc_clear_tb" > "$build/$name.log" 2>&1 && exit_status=0 || exit_status=$?
}

# Run the bench in four states, where its checks for unknown bits after reset can fail
run_four_state() {
  local name=$1 rtl=$2
  echo "run_revc: simulating $name in four states"
  SIM_THREADS=$threads timeout 600 "$root/tools/simulate.sh" revc_clear_tb "$rtl" $(sources "$rtl") \
    > "$build/$name.log" 2>&1 && exit_status=0 || exit_status=$?
}

# Require the pass line
judge_pass() {
  local name=$1
  grep "^revc_clear_tb: " "$build/$name.log" || true
  if [ "$exit_status" -eq 0 ] && grep -q "^revc_clear_tb: PASS" "$build/$name.log" \
      && ! grep -q "ERROR" "$build/$name.log"; then
    echo "run_revc: $name passed"
  else
    tail -n 5 "$build/$name.log"
    echo "run_revc: $name FAILED (log $build/$name.log)"
    return 1
  fi
}

# Require a failure with the given message
judge_fail() {
  local name=$1 message=$2
  if [ "$exit_status" -eq 0 ] || grep -q "^revc_clear_tb: PASS" "$build/$name.log"; then
    echo "run_revc: $name passed on a broken design (exit status $exit_status)"
    return 1
  fi
  if ! grep -q "ERROR $message" "$build/$name.log" || ! grep -q "revc_clear_tb: FAIL" "$build/$name.log"; then
    tail -n 5 "$build/$name.log"
    echo "run_revc: $name failed without '$message'"
    return 1
  fi
  grep -m 1 "ERROR $message" "$build/$name.log"
  echo "run_revc: $name failed as expected ($(grep -c ' ERROR ' "$build/$name.log") errors)"
}

# Make a broken copy of the patched RTL with a one-line edit
break_copy() {
  local name=$1 file=$2 edit=$3 changed
  mkdir -p "$build/$name.rtl"
  cp "$build/rtl/"*.sv "$build/$name.rtl/"
  sed -i "$edit" "$build/$name.rtl/$file"
  changed=$(diff "$build/rtl/$file" "$build/$name.rtl/$file" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "run_revc: the edit for $name changed $changed lines instead of 1"
    return 1
  fi
}

failed=()
exit_status=1

# Run the patched copy in two and four states
if ! { run_two_state patched "$build/rtl" && judge_pass patched; }; then
  failed+=(patched)
fi
if ! { run_four_state patched_four_state "$build/rtl" && judge_pass patched_four_state; }; then
  failed+=(patched_four_state)
fi

# Keep bits 31:4 through the clear
name=upper_bits_kept
if ! { break_copy "$name" bvhb_control.sv \
         's/chunks_done <= {31'"'"'d0, chunk_done};/chunks_done <= {chunks_done[31:4], 3'"'"'d0, chunk_done};/' \
       && run_two_state "$name" "$build/$name.rtl" \
       && judge_fail "$name" "clear from 00002000: CHUNKS read 00002000, expected 00000000"; }; then
  failed+=("$name")
fi

# Lose a completion on the clear edge
name=edge_completion_lost
if ! { break_copy "$name" bvhb_control.sv \
         's/chunks_done <= {31'"'"'d0, chunk_done};/chunks_done <= '"'"'0;/' \
       && run_two_state "$name" "$build/$name.rtl" \
       && judge_fail "$name" "completion on the clear edge: CHUNKS read 00000000, expected 00000001"; }; then
  failed+=("$name")
fi

# Clear LATENCY with the count
name=latency_cleared
if ! { break_copy "$name" bvhb_control.sv \
         '/assign chunk_done =/,/last_latency <= '"'"'0;/s/if (reset) begin/if (reset | clear_now) begin/' \
       && run_two_state "$name" "$build/$name.rtl" \
       && judge_fail "$name" "clear from 00000008: LATENCY read 00000000, expected"; }; then
  failed+=("$name")
fi

# Number the copy as revision B
name=revision_one
if ! { break_copy "$name" bvhb_pkg.sv 's/REVISION = 8'"'"'d2;/REVISION = 8'"'"'d1;/' \
       && run_two_state "$name" "$build/$name.rtl" \
       && judge_fail "$name" "STATUS read 01000000, expected 02000000"; }; then
  failed+=("$name")
fi

# Leave the count without a reset
# Only a four-state run can see this, through the bench's checks for unknown bits after reset.
name=count_reset_removed
if ! { break_copy "$name" bvhb_control.sv "s/^      chunks_done <= '0;\$/      chunks_done <= chunks_done;/" \
       && run_four_state "$name" "$build/$name.rtl" \
       && judge_fail "$name" "counter unknown after reset"; }; then
  failed+=("$name")
fi

if [ ${#failed[@]} -ne 0 ]; then
  echo "run_revc: FAIL (${failed[*]})"
  exit 1
fi
echo "run_revc: PASS"
