#!/bin/sh
# Merge width elaboration check
# MERGE_WIDTH 4 and 8 must elaborate; any other width must stop elaboration with its message.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/elab
mkdir -p "$build"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/unit/clock_gate_model.sv"
status=0

# Elaborate one width and keep its log
elaborate() {
  verilator --lint-only -Wno-lint -Wno-style --top-module bvhb -GMERGE_WIDTH="$1" \
    $rtl $models > "$build/width_$1.log" 2>&1
}

for width in 4 8; do
  echo "elab: MERGE_WIDTH=$width"
  if elaborate "$width"; then
    echo "elab: MERGE_WIDTH=$width elaborates"
  else
    tail -n 20 "$build/width_$width.log"
    echo "elab: FAIL, MERGE_WIDTH=$width does not elaborate"
    status=1
  fi
done

for width in 5 6 7; do
  echo "elab: MERGE_WIDTH=$width"
  if elaborate "$width"; then
    echo "elab: FAIL, MERGE_WIDTH=$width elaborated"
    status=1
  elif grep -q "MERGE_WIDTH must be 4 or 8" "$build/width_$width.log"; then
    echo "elab: MERGE_WIDTH=$width is rejected with its message"
  else
    tail -n 20 "$build/width_$width.log"
    echo "elab: FAIL, MERGE_WIDTH=$width failed for another reason"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "elab: PASS"
else
  echo "elab: FAIL"
fi
exit "$status"
