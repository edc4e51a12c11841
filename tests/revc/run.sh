#!/bin/sh
# Revision C bench runs on the patched RTL
# Usage: tests/revc/run.sh [all]
set -eu
if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ "$1" != "all" ]; }; then
  echo "usage: tests/revc/run.sh [all]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/revc_tests
rm -rf "$build"
mkdir -p "$build/revb"

# Apply patches in order to a folder holding a copy of rtl/ or tb/
apply_patches() {
  folder=$1
  shift
  for patch_file in "$@"; do
    if ! patch -p1 --no-backup-if-mismatch -d "$folder" < "$patch_file" >> "$folder/patch.log" 2>&1; then
      cat "$folder/patch.log"
      echo "revc: FAIL, $patch_file does not apply in $folder"
      exit 1
    fi
  done
}

# Copy and patch rtl/ and the bench for revision C, and rtl/ for revision B
echo "revc: patching copies of rtl/ and tb/"
cp -r rtl "$build/rtl"
apply_patches "$build" eco/revb_rtl.patch eco/revc_rtl.patch
mkdir -p "$build/tb"
cp tb/bvhb_tb.sv "$build/tb/"
apply_patches "$build" eco/revb_tb.patch eco/revc_tb.patch
cp -r rtl "$build/revb/rtl"
apply_patches "$build/revb" eco/revb_rtl.patch

# List the sources of a design file in a folder of patched RTL
list_sources() {
  python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]]
print(" ".join(os.path.join(sys.argv[2], name) for name in names))
' "$1" "$2"
}
rtl_files=$(list_sources eco/revc_design.json "$build/rtl")
revb_files=$(list_sources eco/revb_design.json "$build/revb/rtl")
for file in $rtl_files $revb_files; do
  if [ ! -f "$file" ]; then
    echo "revc: FAIL, $file is listed but the patched copy has no such file"
    exit 1
  fi
done
models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv"

# Choose the runs
if [ "${1:-}" = "all" ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$build/runs.txt"
else
  printf '%s\n' "+test=ahb" "+test=core_reset" "+test=fabric_reset" "+test=sizes" "+test=random +seed=1" \
    "+test=errors" > "$build/runs.txt"
fi
if [ ! -s "$build/runs.txt" ]; then
  echo "revc: FAIL, no runs listed"
  exit 1
fi

# Run the patched bench on the patched RTL
failed=0
count=0
while IFS= read -r plusargs; do
  count=$((count + 1))
  log="$build/run_$count.log"
  echo "revc: patched bench $plusargs"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$build/rtl" $rtl_files $models "$build/tb/bvhb_tb.sv" \
      $plusargs > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "revc: $plusargs passed ($(grep -c '^fabric: status checked' "$log") status checks," \
      "$(grep -c '^fabric: clear done' "$log") clears)"
  else
    tail -n 10 "$log"
    echo "revc: $plusargs FAILED (log $log)"
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

# Run a bench that must fail with every listed kind of error and no other
# Each kind is an extended regular expression on the text after "ERROR at ... ns: ".
expect_failure() {
  name=$1
  library=$2
  files=$3
  bench=$4
  plusargs=$5
  shift 5
  log="$build/$name.log"
  echo "revc: $name $plusargs, which must fail"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$library" $files $models "$bench" $plusargs \
      > "$log" 2>&1; then
    echo "revc: $name passed (log $log)"
    return 1
  fi
  if ! grep -q "^BENCH FAIL" "$log"; then
    tail -n 10 "$log"
    echo "revc: $name failed without the bench's verdict (log $log)"
    return 1
  fi
  grep "^ERROR at " "$log" | sed 's/^ERROR at [0-9.]* ns: //' > "$build/$name.errors" || true
  cp "$build/$name.errors" "$build/$name.other"
  for kind in "$@"; do
    if ! grep -E -m 1 "^($kind)" "$build/$name.errors"; then
      tail -n 10 "$log"
      echo "revc: $name failed without an error of the kind '$kind' (log $log)"
      return 1
    fi
    grep -E -v "^($kind)" "$build/$name.other" > "$build/$name.other.new" || true
    mv "$build/$name.other.new" "$build/$name.other"
  done
  if [ -s "$build/$name.other" ]; then
    head -n 5 "$build/$name.other"
    echo "revc: $name also failed other checks (log $log)"
    return 1
  fi
  echo "revc: $name fails as it must ($(wc -l < "$build/$name.errors") errors)"
}

# Run the locked bench on revision C
# The bench stops at its twentieth error, before the first clear of +test=ahb, and revision C
# differs from a released level in nothing else that the run reaches by then, so every error
# must be a STATUS read with revision C's number.
if ! expect_failure locked_bench_on_revc "$build/rtl" "$rtl_files" tb/bvhb_tb.sv +test=ahb \
    "STATUS read 02"; then
  failed=$((failed + 1))
fi

# Run revision C's bench on revision B
# Besides STATUS, every CHUNKS check from the first clear on fails, because revision B keeps the
# count through a clear.
if ! expect_failure revc_bench_on_revb "$build/revb/rtl" "$revb_files" "$build/tb/bvhb_tb.sv" +test=errors \
    "STATUS read 01" "CHUNKS read [0-9a-f]{8}, expected [0-9a-f]{8}\$"; then
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "revc: FAIL, $failed of $((count + 2)) checks"
  exit 1
fi
echo "revc: PASS, $count patched runs and both failing cases"
