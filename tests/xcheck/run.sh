#!/bin/sh
# Four-state reset check of the block
# Passes when no control output is unknown after reset in the RTL, with either reset released
# first and the snapshot registers read, and the same bench fails on a copy of the RTL with the
# reset of the core phase state removed.
# For a patched copy, XCHECK_RTL_DIR names its folder (rtl), XCHECK_DESIGN the design file whose
# order it follows by file name (design.json) and XCHECK_MODELS more cell models for the bench.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${XCHECK_BUILD:-build/tb/xcheck}
rtl_dir=${XCHECK_RTL_DIR:-rtl}
design=${XCHECK_DESIGN:-design.json}
rm -rf "$build"
mkdir -p "$build/bad"

# List the sources of the design file in the RTL folder
rtl=$(python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]]
print(" ".join(os.path.join(sys.argv[2], name) for name in names))
' "$design" "$rtl_dir")
for file in $rtl; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL, $design lists $(basename "$file"), which $rtl_dir does not hold"
    exit 1
  fi
done
bench="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/xcheck/clock_gate_cell.sv ${XCHECK_MODELS:-}"
bench="$bench tests/xcheck/bvhb_xcheck_tb.sv"

# Run the RTL as it is, with either reset released first
for first in core fabric; do
  log="$build/good_$first.log"
  echo "xcheck: simulating the RTL of $rtl_dir in four states, $first reset released first"
  if ! timeout 600 tools/simulate.sh bvhb_xcheck_tb "$rtl_dir" $rtl $bench +first=$first > "$log" 2>&1; then
    grep "reads" "$log" || true
    tail -n 20 "$log"
    echo "xcheck: FAIL, the RTL leaves a control output unknown, $first reset released first (log $log)"
    exit 1
  fi
  if ! grep -q "XCHECK PASS" "$log"; then
    tail -n 20 "$log"
    echo "xcheck: FAIL, no verdict from the RTL run, $first reset released first (log $log)"
    exit 1
  fi
  grep "reads" "$log"
  echo "xcheck: RTL passes with the $first reset released first"
done

# Remove one reset in a copy and expect the check to fail
cp "$rtl_dir"/*.sv "$build/bad/"
bad_rtl=""
for file in $rtl; do
  bad_rtl="$bad_rtl $build/bad/$(basename "$file")"
done
sed -i 's/^      state <= STATE_IDLE;$/      state <= state;/' "$build/bad/bvhb_control.sv"
if cmp -s "$rtl_dir/bvhb_control.sv" "$build/bad/bvhb_control.sv"; then
  echo "xcheck: FAIL, the reset to remove was not found in bvhb_control.sv"
  exit 1
fi
echo "xcheck: simulating a copy without the reset of the control state"
if timeout 600 tools/simulate.sh bvhb_xcheck_tb "$build/bad" $bad_rtl $bench > "$build/bad.log" 2>&1; then
  echo "xcheck: FAIL, the copy without a reset passed (log $build/bad.log)"
  exit 1
fi
if ! grep -q "XCHECK FAIL" "$build/bad.log"; then
  tail -n 20 "$build/bad.log"
  echo "xcheck: FAIL, the copy without a reset failed for another reason (log $build/bad.log)"
  exit 1
fi
echo "xcheck: copy without the reset fails as it must"
echo "xcheck: PASS"
