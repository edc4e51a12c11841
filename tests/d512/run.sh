#!/bin/sh
# bvhb_512 bench runs on the patched RTL
# Usage: tests/d512/run.sh [all]
set -eu
if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ "$1" != "all" ]; }; then
  echo "usage: tests/d512/run.sh [all]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/d512_tests
rm -rf "$build"
mkdir -p "$build"

# Patch copies of the RTL and of the bench
tests/d512/sources.sh "$build"
files=$(cat "$build/d512/files.txt")
bench="$build/bench/tb/bvhb_tb.sv"
models="$(cat "$build/bench/models.txt") tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv"
failed=0
checks=0

# Choose the runs
# Every run named below must stand in the design file, because sign-off runs only those.
if [ "${1:-}" = "all" ]; then
  if ! python3 -c '
import json, sys
runs = json.load(open("d512/design.json"))["bench"]["plusargs"]
missing = 0
for run in ("+test=workload", "+test=sizes", "+test=sorted", "+test=random +seed=1", "+test=random +seed=2",
            "+test=core_reset", "+test=fabric_reset", "+test=ahb", "+test=errors", "+test=long_run",
            "+test=clear_completion", "+test=reset_edges"):
    if run not in runs:
        print(f"d512: FAIL, {run} is missing from d512/design.json, so sign-off skips it", flush=True)
        runs.append(run)
        missing += 1
open(sys.argv[1], "w").write("\n".join(runs) + "\n")
sys.exit(1 if missing else 0)
' "$build/runs.txt"; then
    failed=$((failed + 1))
  fi
  checks=$((checks + 1))
else
  printf '%s\n' "+test=ahb" "+test=core_reset" "+test=fabric_reset" "+test=sorted" "+test=random +seed=1" \
    "+test=long_run" "+test=clear_completion" "+test=reset_edges" > "$build/runs.txt"
fi

# Run the patched bench once and summarize its log
run_bench() {
  number=$1
  plusargs=$2
  log="$build/run_$number.log"
  start=$(date +%s)
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$build/d512/rtl" $files $models "$bench" \
      $plusargs > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    {
      echo "d512: $plusargs passed in $(($(date +%s) - start)) s ($(grep -c ' done, latency' "$log") chunks," \
        "$(grep -c '^fabric: status checked' "$log") status checks, $(grep -c '^core: chunk stack reaches 30' "$log")" \
        "full stacks$(grep '^FIGURE' "$log" | sed 's/^FIGURE \([a-z_]*\) /, \1 /' | tr -d '\n'))"
      grep "^fabric: completions inside the clear window" "$log" || true
    } > "$build/run_$number.result"
  else
    {
      tail -n 10 "$log"
      echo "d512: $plusargs FAILED (log $log)"
    } > "$build/run_$number.result"
  fi
}

# Run the patched bench on the patched RTL, two runs at a time
count=0
running=0
while IFS= read -r plusargs; do
  count=$((count + 1))
  echo "d512: patched bench $plusargs"
  run_bench "$count" "$plusargs" &
  running=$((running + 1))
  if [ "$running" -eq 2 ]; then
    wait
    running=0
  fi
done < "$build/runs.txt"
wait
number=0
while [ "$number" -lt "$count" ]; do
  number=$((number + 1))
  cat "$build/run_$number.result"
  if grep -q "FAILED (log" "$build/run_$number.result"; then
    failed=$((failed + 1))
  fi
done
checks=$((checks + count))

# Run a bench that must fail with every listed kind of error and no other
# Each kind is an extended regular expression on the text after "ERROR at ... ns: ".
case_models=$models
expect_failure() {
  name=$1
  library=$2
  case_files=$3
  plusargs=$4
  shift 4
  log="$build/$name.log"
  echo "d512: $name $plusargs, which must fail"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$library" $case_files $case_models "$bench" $plusargs \
      > "$log" 2>&1; then
    echo "d512: $name passed (log $log)"
    return 1
  fi
  if ! grep -q "^BENCH FAIL" "$log"; then
    tail -n 10 "$log"
    echo "d512: $name failed without the bench's verdict (log $log)"
    return 1
  fi
  grep "^ERROR at " "$log" | sed 's/^ERROR at [0-9.]* ns: //' > "$build/$name.errors" || true
  cp "$build/$name.errors" "$build/$name.other"
  for kind in "$@"; do
    if ! grep -E -m 1 "^($kind)" "$build/$name.errors"; then
      tail -n 10 "$log"
      echo "d512: $name failed without an error of the kind '$kind' (log $log)"
      return 1
    fi
    grep -E -v "^($kind)" "$build/$name.other" > "$build/$name.other.new" || true
    mv "$build/$name.other.new" "$build/$name.other"
  done
  if [ -s "$build/$name.other" ]; then
    head -n 5 "$build/$name.other"
    echo "d512: $name also failed other checks (log $log)"
    return 1
  fi
  echo "d512: $name fails as it must ($(wc -l < "$build/$name.errors") errors)"
}

# Copy the patched RTL and change one file of it with a sed script
# The copy is refused unless the script changed exactly the expected number of lines.
mutate() {
  name=$1
  file=$2
  lines=$3
  script=$4
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  cp -r "$build/d512/rtl" "$build/$name/rtl"
  sed -i "$script" "$build/$name/rtl/$file"
  changed=$(diff "$build/d512/rtl/$file" "$build/$name/rtl/$file" | grep -c '^>' || true)
  if [ "$changed" -ne "$lines" ]; then
    echo "d512: the copy $name changed $changed lines of $file, expected $lines"
    return 1
  fi
  echo "$files" | sed "s#$build/d512/rtl#$build/$name/rtl#g" > "$build/$name/files.txt"
}

# Run one failing case on a changed copy
mutant_case() {
  name=$1
  file=$2
  lines=$3
  script=$4
  plusargs=$5
  shift 5
  checks=$((checks + 1))
  if ! mutate "$name" "$file" "$lines" "$script" \
      || ! expect_failure "$name" "$build/$name/rtl" "$(cat "$build/$name/files.txt")" "$plusargs" "$@"; then
    failed=$((failed + 1))
  fi
}

# Return revision D's ID
mutant_case id_changed bvhb_pkg.sv 1 "s/32'h4256_4835/32'h4256_4842/" +test=ahb "ID read 42564842"

# Pad with a key that equals a real key of a chunk with every Morton bit set
# Only the sorted run's chunk of 511 such primitives has keys above the wrong pad.
mutant_case pad_key bvhb_pkg.sv 1 "s/30'h3fff_ffff/30'h3fff_ff80/" +test=sorted "node [0-9]+ of N = 511: "

# Start the emitter one cycle after the merge ends
mutant_case one_cycle_slower bvhb_control.sv 4 "
s/^  logic        chunk_done;$/&\n  logic        emit_start_early;/
s/^      emit_start <= 1'b0;$/&\n      emit_start_early <= 1'b0;/
s/^      emit_start <= (state == STATE_MERGE) & merge_done;$/      emit_start_early <= (state == STATE_MERGE) \& merge_done;\n      emit_start <= emit_start_early;/
" +test=sorted "full-chunk latency 1546, expected 1545" "latency 1546 for N = 512 is not 523 \+ 2\(N - 1\)"

# Concatenate the node word from fields of the derivative's sizes, which moves every field above
# the node number
mutant_case node_field_moved bvhb_emitter_stack.sv 1 \
  "s/{count_field, stack_level\[0\], merged_box, right_child_field, left_child_field, node_number_field}/96'({merged_count, stack_level[0], merged_box, current_child, stack_child[0], stack_position[0]})/" \
  +test=sizes "node [0-9]+ of N = [0-9]+: got"

# Run the bench on revision D, which reads its own ID and the phase code 8 of pass 7
# The run stops at its twentieth error, while STATUS is read during pass 7.
checks=$((checks + 1))
mkdir -p "$build/revd"
cp -r rtl "$build/revd/rtl"
for patch_file in eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch; do
  patch -p1 --no-backup-if-mismatch -d "$build/revd" < "$patch_file" >> "$build/revd/patch.log"
done
python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]]
print(" ".join(os.path.join(sys.argv[2], name) for name in names))
' eco/revd_design.json "$build/revd/rtl" > "$build/revd/files.txt"
case_models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/unit/clock_gate_model.sv"
case_models="$case_models tests/unit/tie_cell_model.sv"
if ! expect_failure bench_on_revd "$build/revd/rtl" "$(cat "$build/revd/files.txt")" +test=ahb \
    "ID read 42564842" "STATUS read 03000008"; then
  failed=$((failed + 1))
fi
case_models=$models

# Build at a merge width of 4, whose passes take 64 groups longer, past both bounds
mutant_case width_four bvhb.sv 1 "s/^  parameter int MERGE_WIDTH = 8$/  parameter int MERGE_WIDTH = 4/" +test=workload \
  "full-chunk latency [0-9]+, expected 1545" "latency [0-9]+ for N = 512 is not 523 \+ 2\(N - 1\)" \
  "full-chunk latency [0-9]+ above 1600" "chunk period [0-9]+ above 1850"

# Start the clear sweep after the completion's window
# A write called 3 cycles ahead ends its data phase at least 3 ns later, after the completion at
# 2.5 cycles (2.3 ns), so no completion meets a clear. From 4 cycles ahead some writes land before it.
checks=$((checks + 1))
if ! expect_failure clear_after_window "$build/d512/rtl" "$files" "+test=clear_completion +clear_lead=3" \
    "clears met 0 counted and 0 lost completions"; then
  failed=$((failed + 1))
fi

# Run each part of the mends' test on the derivative without eco/revd_fix_rtl.patch, where it must fail
mkdir -p "$build/unmended"
cp -r rtl "$build/unmended/rtl"
for patch_file in eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch d512/rtl.patch; do
  patch -p1 --no-backup-if-mismatch -d "$build/unmended" < "$patch_file" >> "$build/unmended/patch.log"
done
unmended_files=$(echo "$files" | sed "s#$build/d512/rtl#$build/unmended/rtl#g")
unmended_case() {
  name=$1
  part=$2
  shift 2
  checks=$((checks + 1))
  if ! expect_failure "$name" "$build/unmended/rtl" "$unmended_files" "+test=reset_edges +part=$part" "$@"; then
    failed=$((failed + 1))
  fi
}
unmended_case unmended_power_up power_up "power-up, core in reset: " "unknown AHB output"
unmended_case unmended_overlap overlap "fabric reset inside a core reset, core in reset: "
unmended_case unmended_clear clear "clear_pending read 1 after it had read 0" \
  "clear_pending read 0 in the cycle after the write|clear_pending reads 1 with no clear started|ERRORS read 00000002, expected 00000000"
unmended_case unmended_shift shift "after shift mode, core (in|leaving) reset: "

if [ "$failed" -ne 0 ]; then
  echo "d512: FAIL, $failed of $checks checks"
  exit 1
fi
echo "d512: PASS, $count patched runs and $((checks - count)) other checks"
