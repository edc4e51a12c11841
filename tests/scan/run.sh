#!/bin/sh
# Scan shift simulation of the stitched netlist
# Usage: tests/scan/run.sh NETLIST STITCH_REPORT [BUILD_DIR]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=$1
stitch_report=$2
build=${3:-build/scan}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build/cells" "$build/bad"

fail() {
  echo "scan-sim: FAIL, $1"
  exit 1
}

# Read the chain counts of each clock from the flow settings
core_chains=$(sed -n 's/^export SCAN_CHAINS_CORE *= *\([0-9]*\)$/\1/p' flow/config.mk)
fabric_chains=$(sed -n 's/^export SCAN_CHAINS_FABRIC *= *\([0-9]*\)$/\1/p' flow/config.mk)
[ -n "$core_chains" ] && [ -n "$fabric_chains" ] || fail "no chain counts in flow/config.mk"
clocks="--clock core_clk=$core_chains --clock fab_clk=$fabric_chains"
echo "scan-sim: $core_chains chains on core_clk and $fabric_chains on fab_clk"

# Make cell models for each threshold voltage from the kit's RVT models
# Each flop output gets 20 ps of delay, so that a zero-delay clock tree cannot race the shift data.
models=$flow_home/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"
for vt in R L SL; do
  cat "$models"/asap7sc7p5t_AO_RVT_*.v "$models"/asap7sc7p5t_INVBUF_RVT_*.v "$models"/asap7sc7p5t_OA_RVT_*.v \
    "$models"/asap7sc7p5t_SEQ_RVT_*.v "$models"/asap7sc7p5t_SIMPLE_RVT_*.v "$models"/empty.v |
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' > "$build/cells/asap7_$vt.v"
done
grep -q "buf #0.02 (QN, int_fwire_IQN)" "$build/cells/asap7_R.v" || fail "flop outputs not found in the cell models"
# SCAN_MACRO_MODELS names other macro models, for the derivative's memories.
cells="$build/cells/asap7_R.v $build/cells/asap7_L.v $build/cells/asap7_SL.v ${SCAN_MACRO_MODELS:-tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv}"

# Refuse the crossed chains of the test case
echo "scan-sim: tracing tests/cases/scan_crossed_chains.v, which must be refused"
if python3 tests/scan/scan_chains.py trace tests/cases/scan_crossed_chains.v --clock core_clk=1 --clock fab_clk=1 \
    > "$build/case.log" 2>&1; then
  cat "$build/case.log"
  fail "the crossed chains of tests/cases/scan_crossed_chains.v were accepted"
fi
grep "reaches scan_out" "$build/case.log" || fail "tests/cases/scan_crossed_chains.v was refused for another reason (log $build/case.log)"

# Take the level's spare cells and balanced clocks
# SCAN_SPARES is a regular expression on the names of spare cells, whose flops must stay out of
# every chain, and SCAN_BALANCE lists the clocks whose chains must be within one flop of each other.
spares=${SCAN_SPARES:-}
balance=""
for clock in ${SCAN_BALANCE:-}; do
  balance="$balance --balance $clock"
done

# Refuse a spare flop in a chain
if [ -n "$spares" ]; then
  echo "scan-sim: tracing tests/cases/scan_spare_in_chain.v with spares '$spares', which must be refused"
  if python3 tests/scan/scan_chains.py trace tests/cases/scan_spare_in_chain.v --clock core_clk=1 --clock fab_clk=1 \
      --spares "$spares" > "$build/spare_case.log" 2>&1; then
    cat "$build/spare_case.log"
    fail "the spare flop in the chain of tests/cases/scan_spare_in_chain.v was accepted"
  fi
  grep "spare flops are in a chain" "$build/spare_case.log" ||
    fail "tests/cases/scan_spare_in_chain.v was refused for another reason (log $build/spare_case.log)"
fi

# Refuse chains more than one flop apart
if [ -n "$balance" ]; then
  echo "scan-sim: tracing tests/cases/scan_unbalanced_chains.v with$balance, which must be refused"
  if python3 tests/scan/scan_chains.py trace tests/cases/scan_unbalanced_chains.v --clock core_clk=2 --clock fab_clk=1 \
      $balance > "$build/balance_case.log" 2>&1; then
    cat "$build/balance_case.log"
    fail "the unbalanced chains of tests/cases/scan_unbalanced_chains.v were accepted"
  fi
  grep "more than one flop apart" "$build/balance_case.log" ||
    fail "tests/cases/scan_unbalanced_chains.v was refused for another reason (log $build/balance_case.log)"
fi

# Count the chains of the netlist
echo "scan-sim: tracing $netlist"
if ! python3 tests/scan/scan_chains.py trace "$netlist" $clocks --stitch-report "$stitch_report" \
    --table "$build/chains.txt" --plusargs "$build/chains.args" ${spares:+--spares "$spares"} $balance > "$build/trace.log" 2>&1; then
  grep -v "^scan: chain" "$build/trace.log" | tail -n 20
  fail "the chains of $netlist do not trace (log $build/trace.log)"
fi
grep -v "^scan: chain" "$build/trace.log"

# Shift the patterns through the netlist
echo "scan-sim: simulating $netlist in shift mode"
if ! tools/scan_sim.sh scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" $cells -f "$build/chains.args" \
    > "$build/shift.log" 2>&1; then
  tail -n 30 "$build/shift.log"
  fail "the shift simulation failed (log $build/shift.log)"
fi
grep "^scan: chain" "$build/shift.log"
grep -q "^SCAN PASS" "$build/shift.log" || fail "no verdict from the shift simulation (log $build/shift.log)"

# Swap the scan inputs of two stages in a copy and expect both checks to fail
bad=$build/bad/bvhb_swapped.v
python3 tests/scan/scan_chains.py swap "$netlist" "$build/chains.txt" "$bad" 3 100 7 400
echo "scan-sim: tracing the copy with swapped links, which must be refused"
if python3 tests/scan/scan_chains.py trace "$bad" $clocks --stitch-report "$stitch_report" ${spares:+--spares "$spares"} $balance \
    > "$build/bad/trace.log" 2>&1; then
  fail "the copy with swapped links traced clean (log $build/bad/trace.log)"
fi
grep "reaches scan_out" "$build/bad/trace.log" || true
echo "scan-sim: simulating the copy with the chain table of $netlist, which must fail"
if tools/scan_sim.sh scan_shift_tb tests/scan/scan_shift_tb.sv "$bad" $cells -f "$build/chains.args" \
    > "$build/bad/shift.log" 2>&1; then
  fail "the copy with swapped links passed the shift simulation (log $build/bad/shift.log)"
fi
grep -q "^SCAN FAIL" "$build/bad/shift.log" || fail "the copy failed for another reason (log $build/bad/shift.log)"
grep "^scan: chain [37] on" "$build/bad/shift.log"
echo "scan-sim: copy with swapped links fails as it must"

lengths=$(awk 'NR > 1 {print $3}' "$build/chains.txt" | sort -n)
balanced=$(sed -n 's/^scan: \(.* chains .*, spread [0-9]*\)$/\1/p' "$build/trace.log" | paste -s -d ';' - | sed 's/;/; /g')
echo "scan-sim: PASS, $(echo "$lengths" | wc -l) chains of $(echo "$lengths" | head -n 1) to $(echo "$lengths" | tail -n 1) flops${balanced:+ ($balanced)}"
