#!/bin/sh
# Revision D bench runs on the patched RTL
# Usage: tests/revd/run.sh [all]
set -eu
if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ "$1" != "all" ]; }; then
  echo "usage: tests/revd/run.sh [all]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/revd_tests
rm -rf "$build"
mkdir -p "$build"

# Patch copies of both revisions and of the bench
tests/revd/sources.sh "$build"
revc_files=$(cat "$build/revc/files.txt")
revd_files=$(cat "$build/revd/files.txt")
models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv"
bench="$build/bench/tb/bvhb_tb.sv"

# Choose the runs
if [ "${1:-}" = "all" ]; then
  python3 -c '
import json, sys
runs = json.load(open("eco/revd_design.json"))["bench"]["plusargs"]
for run in ("+test=long_run", "+test=clear_completion"):
    if run not in runs:
        print(f"revd: {run} is not listed in eco/revd_design.json, so it is added here", flush=True)
        runs.append(run)
open(sys.argv[1], "w").write("\n".join(runs) + "\n")
' "$build/runs.txt"
else
  printf '%s\n' "+test=ahb" "+test=core_reset" "+test=fabric_reset" "+test=random +seed=1" "+test=long_run" \
    "+test=clear_completion" "+test=reset_edges" > "$build/runs.txt"
fi

# Run the patched bench on the patched RTL
failed=0
count=0
while IFS= read -r plusargs; do
  count=$((count + 1))
  log="$build/run_$count.log"
  echo "revd: patched bench $plusargs"
  start=$(date +%s)
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$build/revd/rtl" $revd_files $models "$bench" \
      $plusargs > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "revd: $plusargs passed in $(($(date +%s) - start)) s ($(grep -c ' done, latency' "$log") chunks," \
      "$(grep -c '^fabric: status checked' "$log") status checks, $(grep -c '^core: chunk stack reaches 31' "$log")" \
      "full stacks$(grep '^FIGURE latency_cycles' "$log" | sed 's/^FIGURE latency_cycles /, full-chunk latency /'))"
    grep "^fabric: completions inside the clear window" "$log" || true
  else
    tail -n 10 "$log"
    echo "revd: $plusargs FAILED (log $log)"
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

# Run a bench that must fail with every listed kind of error and no other
# Each kind is an extended regular expression on the text after "ERROR at ... ns: ".
expect_failure() {
  name=$1
  library=$2
  files=$3
  bench_file=$4
  plusargs=$5
  shift 5
  log="$build/$name.log"
  echo "revd: $name $plusargs, which must fail"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$library" $files $models "$bench_file" $plusargs \
      > "$log" 2>&1; then
    echo "revd: $name passed (log $log)"
    return 1
  fi
  if ! grep -q "^BENCH FAIL" "$log"; then
    tail -n 10 "$log"
    echo "revd: $name failed without the bench's verdict (log $log)"
    return 1
  fi
  grep "^ERROR at " "$log" | sed 's/^ERROR at [0-9.]* ns: //' > "$build/$name.errors" || true
  cp "$build/$name.errors" "$build/$name.other"
  for kind in "$@"; do
    if ! grep -E -m 1 "^($kind)" "$build/$name.errors"; then
      tail -n 10 "$log"
      echo "revd: $name failed without an error of the kind '$kind' (log $log)"
      return 1
    fi
    grep -E -v "^($kind)" "$build/$name.other" > "$build/$name.other.new" || true
    mv "$build/$name.other.new" "$build/$name.other"
  done
  if [ -s "$build/$name.other" ]; then
    head -n 5 "$build/$name.other"
    echo "revd: $name also failed other checks (log $log)"
    return 1
  fi
  echo "revd: $name fails as it must ($(wc -l < "$build/$name.errors") errors)"
}

# Run a bench that must pass its own checks and fail only on the design's own checks
# Each kind is an extended regular expression on the message of an $error in the RTL, and every
# such message that the log shows must be of a listed kind.
expect_check_failure() {
  name=$1
  library=$2
  files=$3
  plusargs=$4
  shift 4
  log="$build/$name.log"
  echo "revd: $name $plusargs, which must fail on the design's own checks"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$library" $files $models "$bench" $plusargs \
      > "$log" 2>&1; then
    echo "revd: $name passed (log $log)"
    return 1
  fi
  if grep -q "^ERROR at " "$log" || [ "$(grep "^BENCH " "$log" | tail -n 1)" != "BENCH PASS" ]; then
    tail -n 10 "$log"
    echo "revd: $name failed the bench's own checks or gave no verdict (log $log)"
    return 1
  fi

  # List the messages of the RTL's checks that the log shows
  grep -h -o '\$error("[^"]*")' $files | sed 's/^\$error("//; s/")$//' | sort -u > "$build/$name.checks"
  if [ ! -s "$build/$name.checks" ]; then
    echo "revd: $name found no checks in the RTL"
    return 1
  fi
  : > "$build/$name.errors"
  messages=0
  while IFS= read -r message; do
    seen=$(grep -c -F -- "$message" "$log" || true)
    if [ "$seen" -gt 0 ]; then
      echo "$message" >> "$build/$name.errors"
      messages=$((messages + seen))
    fi
  done < "$build/$name.checks"
  if [ ! -s "$build/$name.errors" ]; then
    tail -n 10 "$log"
    echo "revd: $name failed without a message of the design's checks (log $log)"
    return 1
  fi

  # Match every kind, and no message outside them
  cp "$build/$name.errors" "$build/$name.other"
  for kind in "$@"; do
    if ! grep -E -m 1 "^($kind)$" "$build/$name.errors"; then
      tail -n 10 "$log"
      echo "revd: $name failed without a check of the kind '$kind' (log $log)"
      return 1
    fi
    grep -E -v "^($kind)$" "$build/$name.other" > "$build/$name.other.new" || true
    mv "$build/$name.other.new" "$build/$name.other"
  done
  if [ -s "$build/$name.other" ]; then
    head -n 5 "$build/$name.other"
    echo "revd: $name also failed other checks (log $log)"
    return 1
  fi
  echo "revd: $name fails as it must ($messages messages of $(wc -l < "$build/$name.errors") checks)"
}

# Run the locked bench on revision D, and revision D's bench on revision C
# Both runs stop at their twentieth error, before the first clear of +test=ahb, so every error
# must be a STATUS read with the other revision's number.
if ! expect_failure locked_bench_on_revd "$build/revd/rtl" "$revd_files" tb/bvhb_tb.sv +test=ahb \
    "STATUS read 03"; then
  failed=$((failed + 1))
fi
if ! expect_failure revd_bench_on_revc "$build/revc/rtl" "$revc_files" "$bench" +test=ahb "STATUS read 02"; then
  failed=$((failed + 1))
fi

# Run revision D's bench on a copy of its RTL with MERGE_WIDTH 4, whose full chunks take longer
mkdir -p "$build/width_four"
cp -r "$build/revd/rtl" "$build/width_four/rtl"
sed -i 's/^  parameter int MERGE_WIDTH = 8$/  parameter int MERGE_WIDTH = 4/' "$build/width_four/rtl/bvhb.sv"
width_files=$(echo "$revd_files" | sed "s#$build/revd/rtl#$build/width_four/rtl#g")
if ! grep -q "^  parameter int MERGE_WIDTH = 4$" "$build/width_four/rtl/bvhb.sv"; then
  echo "revd: the copy with MERGE_WIDTH 4 was not made"
  failed=$((failed + 1))
elif ! expect_failure width_four "$build/width_four/rtl" "$width_files" "$bench" +test=sorted \
    "full-chunk latency [0-9]+, expected 3101" "full-chunk latency [0-9]+ above 3200"; then
  failed=$((failed + 1))
fi

# Start the clear sweep after the completion's window
# Writes from 4 cycles ahead land after the completion, so no completion meets a clear.
if ! expect_failure clear_after_window "$build/revd/rtl" "$revd_files" "$bench" \
    "+test=clear_completion +clear_lead=4" "clears met 0 counted and 0 lost completions"; then
  failed=$((failed + 1))
fi

# Run the mends' test on the width-four copy, where shift mode also met the selector's check
checks=$((count + 4))
log="$build/width_four_reset_edges.log"
echo "revd: +test=reset_edges on the copy with MERGE_WIDTH 4"
if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$build/width_four/rtl" $width_files $models "$bench" \
    +test=reset_edges > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
  echo "revd: +test=reset_edges passed with MERGE_WIDTH 4"
else
  tail -n 10 "$log"
  echo "revd: +test=reset_edges FAILED with MERGE_WIDTH 4 (log $log)"
  failed=$((failed + 1))
fi
checks=$((checks + 1))

# Run each part of the mends' test on revision D without eco/revd_fix_rtl.patch, where it must fail
mkdir -p "$build/unmended"
cp -r rtl "$build/unmended/rtl"
for patch_file in eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch; do
  patch -p1 --no-backup-if-mismatch -d "$build/unmended" < "$patch_file" >> "$build/unmended/patch.log"
done
unmended_files=$(echo "$revd_files" | sed "s#$build/revd/rtl#$build/unmended/rtl#g")
if ! expect_failure unmended_power_up "$build/unmended/rtl" "$unmended_files" "$bench" \
    "+test=reset_edges +part=power_up" "power-up, core in reset: " "unknown AHB output"; then
  failed=$((failed + 1))
fi
if ! expect_failure unmended_overlap "$build/unmended/rtl" "$unmended_files" "$bench" \
    "+test=reset_edges +part=overlap" "fabric reset inside a core reset, core in reset: "; then
  failed=$((failed + 1))
fi
if ! expect_failure unmended_clear "$build/unmended/rtl" "$unmended_files" "$bench" \
    "+test=reset_edges +part=clear" "clear_pending read 1 after it had read 0" \
    "clear_pending read 0 in the cycle after the write|clear_pending reads 1 with no clear started|ERRORS read 00000002, expected 00000000"; then
  failed=$((failed + 1))
fi
if ! expect_failure unmended_shift "$build/unmended/rtl" "$unmended_files" "$bench" \
    "+test=reset_edges +part=shift" "after shift mode, core (in|leaving) reset: "; then
  failed=$((failed + 1))
elif ! grep -q "merge selector compared an empty queue entry" "$build/unmended_shift.log"; then
  echo "revd: unmended_shift failed without the selector's check in shift mode (log $build/unmended_shift.log)"
  failed=$((failed + 1))
fi
checks=$((checks + 4))

# Undo the mend of the checks after shift mode in a copy of the mended RTL
# Shift mode then sets checks_armed instead of clearing it, so the copy's checks act from the fall
# of scan_en, as in the RTL before the mend.
mkdir -p "$build/mend_undone"
cp -r "$build/revd/rtl" "$build/mend_undone/rtl"
sed -i "s/checks_armed <= 1'b0;/checks_armed <= 1'b1;/" "$build/mend_undone/rtl"/*.sv
undone_files=$(echo "$revd_files" | sed "s#$build/revd/rtl#$build/mend_undone/rtl#g")
changed=$(diff -rq "$build/revd/rtl" "$build/mend_undone/rtl" | grep -c "differ$" || true)
mkdir -p "$build/mend_undone_width_four"
cp -r "$build/mend_undone/rtl" "$build/mend_undone_width_four/rtl"
sed -i 's/^  parameter int MERGE_WIDTH = 8$/  parameter int MERGE_WIDTH = 4/' "$build/mend_undone_width_four/rtl/bvhb.sv"
undone_width_files=$(echo "$revd_files" | sed "s#$build/revd/rtl#$build/mend_undone_width_four/rtl#g")

# Leave shift mode before both resets on that copy, where the merge checks must fire
# They fire at core clock edges between the fall of scan_en and the synchronized reset. The last
# kind holds the checks that only some of the states left by shift mode reach.
undone_kinds_other="merge read returned out of step with its request|merge pass ended inside a merge"
undone_kinds_other="$undone_kinds_other|merge realign found a (gap inside a merge|merge without its first group)"
if [ "$changed" -ne 8 ]; then
  echo "revd: undoing the mend changed $changed files of the RTL, expected 8"
  failed=$((failed + 2))
else
  if ! expect_check_failure mend_undone "$build/mend_undone/rtl" "$undone_files" \
      "+test=reset_edges +part=shift_exit" "merge selector compared an empty queue entry" \
      "merge queue popped while empty" "merge selector took an empty queue [AB]" "$undone_kinds_other"; then
    failed=$((failed + 1))
  fi
  if ! grep -q "^  parameter int MERGE_WIDTH = 4$" "$build/mend_undone_width_four/rtl/bvhb.sv"; then
    echo "revd: the copy with the mend undone and MERGE_WIDTH 4 was not made"
    failed=$((failed + 1))
  elif ! expect_check_failure mend_undone_width_four "$build/mend_undone_width_four/rtl" "$undone_width_files" \
      "+test=reset_edges +part=shift_exit" "merge selector compared an empty queue entry" \
      "merge queue popped while empty" "merge selector took an empty queue [AB]" "$undone_kinds_other"; then
    failed=$((failed + 1))
  fi
fi
checks=$((checks + 2))

# Run the checks of revisions B and C from a view of the checkout whose build folder is ours
# Their scripts empty build/revb_tests and build/revc_tests, which their own lanes may be using.
# rtl/ and tb/ are copied, not linked, because those scripts copy them and patch the copies.
view="$build/checkout"
mkdir -p "$view/tests" "$view/build"
cp -r rtl tb "$view/"
for entry in eco tools design.json; do
  ln -s "$root/$entry" "$view/$entry"
done
for folder in revb revc unit; do
  ln -s "$root/tests/$folder" "$view/tests/$folder"
done
for revision in revb revc; do
  echo "revd: tests/$revision/run.sh ${1:-}"
  if "$view/tests/$revision/run.sh" ${1:-} > "$build/$revision.log" 2>&1; then
    tail -n 1 "$build/$revision.log"
  else
    tail -n 10 "$build/$revision.log"
    echo "revd: tests/$revision/run.sh FAILED (log $build/$revision.log)"
    failed=$((failed + 1))
  fi
  checks=$((checks + 1))
done

if [ "$failed" -ne 0 ]; then
  echo "revd: FAIL, $failed of $checks checks"
  exit 1
fi
echo "revd: PASS, $count patched runs, the mends' run at MERGE_WIDTH 4, ten failing cases and the checks of revisions B and C"
