#!/bin/sh
# Four-state reset check of the block
# Passes when no control output is unknown after reset in the RTL, and the same bench fails on a
# copy of the RTL with the reset of the core phase state removed.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${XCHECK_BUILD:-build/tb/xcheck}
rm -rf "$build"
mkdir -p "$build/bad"

# List the sources of design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/xcheck/clock_gate_cell.sv tests/xcheck/bvhb_xcheck_tb.sv"

# Run the RTL as it is
echo "xcheck: simulating the RTL in four states"
if ! timeout 600 tools/simulate.sh bvhb_xcheck_tb rtl $rtl $bench > "$build/good.log" 2>&1; then
  tail -n 20 "$build/good.log"
  echo "xcheck: FAIL, the RTL leaves a control output unknown (log $build/good.log)"
  exit 1
fi
if ! grep -q "XCHECK PASS" "$build/good.log"; then
  tail -n 20 "$build/good.log"
  echo "xcheck: FAIL, no verdict from the RTL run (log $build/good.log)"
  exit 1
fi
echo "xcheck: RTL passes"

# Remove one reset in a copy and expect the check to fail
cp rtl/*.sv "$build/bad/"
bad_rtl=""
for file in $rtl; do
  bad_rtl="$bad_rtl $build/bad/$(basename "$file")"
done
sed -i 's/^      state <= STATE_IDLE;$/      state <= state;/' "$build/bad/bvhb_control.sv"
if cmp -s rtl/bvhb_control.sv "$build/bad/bvhb_control.sv"; then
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
