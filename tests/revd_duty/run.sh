#!/bin/sh
# Enable duty of revision C's register banks on the workload run
# Usage: tests/revd_duty/run.sh [SIGNOFF_DIR [DEF]]
# SIGNOFF_DIR holds revision C's power/instances.tsv (default build/signoff/bvhb_revc), DEF is its
# routed layout (default build/revc/bvhb_revc.def). The tables go to build/power/duty/duty.md.
set -eu
if [ $# -gt 2 ]; then
  echo "usage: tests/revd_duty/run.sh [SIGNOFF_DIR [DEF]]"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
signoff_dir=${1:-build/signoff/bvhb_revc}
layout=${2:-build/revc/bvhb_revc.def}
build=build/power/duty
mkdir -p "$build"

# Patch copies of rtl/ and tb/ for revision C
echo "revd_duty: making revision C's sources"
if ! make --no-print-directory revc-sources > "$build/sources.log" 2>&1; then
  cat "$build/sources.log"
  echo "revd_duty: FAIL, revision C's sources could not be made"
  exit 1
fi

# List the sources of revision C in the patched copy
rtl_files=$(python3 -c '
import json, os
names = [os.path.basename(path) for path in json.load(open("eco/revc_design.json"))["files"]]
print(" ".join(os.path.join("build/revc_sources/rtl", name) for name in names))
')
for file in $rtl_files; do
  if [ ! -f "$file" ]; then
    echo "revd_duty: FAIL, $file is listed but the patched copy has no such file"
    exit 1
  fi
done
models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv"
monitor="tests/revd_duty/duty_counter.sv tests/revd_duty/duty_tb.sv"

# Run the patched bench's workload under the monitor
log="$build/workload.log"
echo "revd_duty: patched bench +test=workload with the duty monitor"
if ! SIM_THREADS=2 timeout 1800 tools/simulate.sh duty_tb build/revc_sources/rtl $rtl_files $models \
    build/revc_sources/tb/bvhb_tb.sv $monitor +test=workload > "$log" 2>&1; then
  tail -n 10 "$log"
  echo "revd_duty: FAIL, the run failed (log $log)"
  exit 1
fi
if ! grep -q "^BENCH PASS" "$log" || grep -q "^ERROR" "$log"; then
  tail -n 10 "$log"
  echo "revd_duty: FAIL, the bench did not pass (log $log)"
  exit 1
fi
echo "revd_duty: workload passed, $(grep -c '^DUTY' "$log") banks counted, $(grep '^FIGURE chunk_cycles' "$log")"

# Combine the counts with revision C's power table
registers=build/bvhb_revc/synth/registers.tsv
record=""
if [ -f "$registers" ]; then
  record="--registers $registers"
else
  echo "revd_duty: $registers is missing, so the layout's register names are not checked against it"
fi
if ! python3 scripts/enable_duty.py "$log" --instances "$signoff_dir/power/instances.tsv" --def "$layout" \
    $record --out "$build/duty.md"; then
  echo "revd_duty: FAIL, the duty table could not be made"
  exit 1
fi
echo "revd_duty: PASS, tables in $build/duty.md"
