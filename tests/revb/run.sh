#!/bin/sh
# Revision B bench runs on the patched RTL
# Usage: tests/revb/run.sh [all]
set -eu
if [ $# -gt 1 ] || { [ $# -eq 1 ] && [ "$1" != "all" ]; }; then
  echo "usage: tests/revb/run.sh [all]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/revb_tests
rm -rf "$build"
mkdir -p "$build"

# Copy and patch rtl/ and the bench
echo "revb: patching copies of rtl/ and tb/"
cp -r rtl "$build/rtl"
mkdir -p "$build/tb"
cp tb/bvhb_tb.sv "$build/tb/"
for part in rtl tb; do
  if ! patch -p1 --no-backup-if-mismatch -d "$build" < "eco/revb_$part.patch" > "$build/patch_$part.log" 2>&1; then
    cat "$build/patch_$part.log"
    echo "revb: FAIL, eco/revb_$part.patch does not apply"
    exit 1
  fi
done

# List the patched sources in the compile order of eco/revb_design.json
rtl_files=$(python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open("eco/revb_design.json"))["files"]]
print(" ".join(sys.argv[1] + "/rtl/" + name for name in names))
' "$build")
for file in $rtl_files; do
  if [ ! -f "$file" ]; then
    echo "revb: FAIL, $file is listed but the patched copy has no such file"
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
  echo "revb: FAIL, no runs listed"
  exit 1
fi

# Run the patched bench on the patched RTL
failed=0
count=0
while IFS= read -r plusargs; do
  count=$((count + 1))
  log="$build/run_$count.log"
  echo "revb: patched bench $plusargs"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$build/rtl" $rtl_files $models "$build/tb/bvhb_tb.sv" \
      $plusargs > "$log" 2>&1 \
      && grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "revb: $plusargs passed ($(grep -c '^fabric: status checked' "$log") status checks)"
  else
    tail -n 10 "$log"
    echo "revb: $plusargs FAILED (log $log)"
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

# Run a bench that must fail on STATUS[31:24] alone
# The two levels differ in nothing else that +test=ahb reaches, so every error that the run
# reports must be a STATUS read with the other level's number.
expect_status_failure() {
  name=$1
  library=$2
  files=$3
  bench=$4
  number=$5
  log="$build/$name.log"
  echo "revb: $name +test=ahb, which must fail"
  if SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_tb "$library" $files $models "$bench" +test=ahb \
      > "$log" 2>&1; then
    echo "revb: $name passed (log $log)"
    return 1
  fi
  if ! grep -q "^BENCH FAIL" "$log" || ! grep -q "^ERROR at .*: STATUS read ${number}000000" "$log"; then
    tail -n 10 "$log"
    echo "revb: $name failed without a STATUS error (log $log)"
    return 1
  fi
  if grep "^ERROR at" "$log" | grep -v -q ": STATUS read $number"; then
    grep "^ERROR at" "$log" | grep -v ": STATUS read $number" | head -n 5
    echo "revb: $name also failed other checks (log $log)"
    return 1
  fi
  grep -m 2 "^ERROR at" "$log"
  echo "revb: $name fails on STATUS[31:24] as it must ($(grep -c '^ERROR at' "$log") errors)"
}

# Run the locked bench on the patched RTL and the patched bench on the released RTL
if ! expect_status_failure locked_bench_on_revb "$build/rtl" "$rtl_files" tb/bvhb_tb.sv 01; then
  failed=$((failed + 1))
fi
released_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! expect_status_failure revb_bench_on_released rtl "$released_files" "$build/tb/bvhb_tb.sv" 00; then
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "revb: FAIL, $failed of $((count + 2)) checks"
  exit 1
fi
echo "revb: PASS, $count patched runs and both failing cases"
