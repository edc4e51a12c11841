#!/bin/sh
# Port comparison of revision D with revision C
# Usage: tests/revd/compare.sh [short|all|selftest]
set -eu
mode=${1:-short}
case "$mode" in
  short | all | selftest) ;;
  *)
    echo "usage: tests/revd/compare.sh [short|all|selftest]"
    exit 2
    ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/revd_compare
rm -rf "$build"
mkdir -p "$build"

# Patch copies of both revisions and of the bench
tests/revd/sources.sh "$build"
revc_files=$(cat "$build/revc/files.txt")
revd_files=$(cat "$build/revd/files.txt")
models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv"
bench="$build/bench/tb/bvhb_tb.sv"
harness=tests/revd/port_trace.sv

# Trace one run of the bench on one revision
# The bench checks STATUS[31:24] against the revision number that it is compiled with, so each
# revision's run defines its own number and both runs must pass. Nothing else in the bench reads
# that number, so both runs get the same stimulus while their ports agree.
trace_run() {
  name=$1
  library=$2
  files=$3
  revision=$4
  plusargs=$5
  SIM_THREADS=2 timeout 1200 tools/simulate.sh bvhb_port_trace "$library" $files $models \
    +define+BVHB_TB_REVISION="$revision" "$bench" "$harness" $plusargs +trace="$build/$name" \
    > "$build/$name.log" 2>&1
}

# Trace one bench run on revision C and on a copy of revision D side by side, and compare
# Sets run_result to PASS, DIFFER (the traces differ) or BROKEN (a run failed or did not finish).
compare_run() {
  name=$1
  new_library=$2
  new_files=$3
  plusargs=$4
  start=$(date +%s)
  trace_run "$name.revc" "$build/revc/rtl" "$revc_files" 2 "$plusargs" &
  base_pid=$!
  trace_run "$name.revd" "$new_library" "$new_files" 3 "$plusargs" &
  new_pid=$!
  base_status=0
  wait "$base_pid" || base_status=$?
  new_status=0
  wait "$new_pid" || new_status=$?
  base_verdict=$(grep -m 1 "^BENCH " "$build/$name.revc.log" || echo "no verdict, exit status $base_status")
  new_verdict=$(grep -m 1 "^BENCH " "$build/$name.revd.log" || echo "no verdict, exit status $new_status")
  run_result=PASS
  if python3 tests/revd/compare_traces.py "$build/$name.revc" "$build/$name.revd" --revisions 2 3 \
      > "$build/$name.compare" 2>&1; then
    :
  else
    run_result=DIFFER
  fi
  if [ "$base_status" -ne 0 ] || [ "$new_status" -ne 0 ] || [ "$base_verdict" != "BENCH PASS" ] \
      || [ "$new_verdict" != "BENCH PASS" ]; then
    [ "$run_result" = PASS ] && run_result=BROKEN
  fi
  run_seconds=$(($(date +%s) - start))
  sed 's/^/  /' "$build/$name.compare"
  echo "  revision C: $base_verdict; revision D: $new_verdict"
}

failed=0
count=0

# Compare revision D with revision C on the chosen runs
if [ "$mode" != selftest ]; then
  if [ "$mode" = all ]; then
    python3 -c '
import json, sys
runs = json.load(open("eco/revd_design.json"))["bench"]["plusargs"]
if "+test=reset_edges" in runs:
    print("compare: +test=reset_edges is left out, because it tests the mends in which revision D differs", flush=True)
    runs.remove("+test=reset_edges")
for run in ("+test=long_run", "+test=clear_completion"):
    if run not in runs:
        print(f"compare: {run} is not listed in eco/revd_design.json, so it is added here", flush=True)
        runs.append(run)
open(sys.argv[1], "w").write("\n".join(runs) + "\n")
' "$build/runs.txt"
  else
    printf '%s\n' "+test=core_reset" "+test=fabric_reset" "+test=long_run" "+test=clear_completion" \
      > "$build/runs.txt"
  fi
  total=$(grep -c . "$build/runs.txt")
  while IFS= read -r plusargs; do
    count=$((count + 1))
    echo "compare: run $count of $total, $plusargs"
    compare_run "run_$count" "$build/revd/rtl" "$revd_files" "$plusargs"
    if [ "$run_result" = PASS ]; then
      echo "compare: PASS $plusargs (${run_seconds} s)"
    else
      echo "compare: FAIL $plusargs, $run_result (${run_seconds} s, logs $build/run_$count.*)"
      failed=$((failed + 1))
    fi
  done < "$build/runs.txt"
  if [ "$failed" -ne 0 ]; then
    echo "compare: FAIL, $failed of $count runs"
    exit 1
  fi
  echo "compare: PASS, $count runs with equal ports"
  exit 0
fi

# Enable one stack group an entry too late in a copy of revision D
# Group g must open while entry 4g-1 is live, so taking its enable from entry 4g loses the push
# that first fills entry 4g.
mkdir -p "$build/late_group"
cp -r "$build/revd/rtl" "$build/late_group/rtl"
stack="$build/late_group/rtl/bvhb_emitter_stack.sv"
sed -i 's/stack_level\[FIRST_ENTRY - 1\]/stack_level[FIRST_ENTRY]/' "$stack"
changed=$(diff "$build/revd/rtl/bvhb_emitter_stack.sv" "$stack" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "compare: FAIL, the late group edit changed $changed lines of bvhb_emitter_stack.sv instead of 1"
  exit 1
fi
late_files=$(echo "$revd_files" | sed "s#$build/revd/rtl#$build/late_group/rtl#g")

# Require the comparison to fail on the node port in each run
for plusargs in "+test=workload" "+test=core_reset"; do
  count=$((count + 1))
  echo "compare: selftest run $count, late group copy on $plusargs, which must differ"
  compare_run "selftest_$count" "$build/late_group/rtl" "$late_files" "$plusargs"
  if [ "$run_result" = DIFFER ] && grep -q "^  core cycle .*node_data" "$build/selftest_$count.compare"; then
    echo "compare: selftest $plusargs differs as it must (${run_seconds} s)"
  else
    echo "compare: FAIL, the late group copy gave $run_result on $plusargs without a node difference"
    failed=$((failed + 1))
  fi
done

# Require a run that never reads STATUS to fail, because its mask would go untried
count=$((count + 1))
echo "compare: selftest run $count, an unknown bench run without a STATUS read, which must fail"
compare_run "selftest_$count" "$build/revd/rtl" "$revd_files" "+test=unknown"
if [ "$run_result" = DIFFER ] && grep -q "no STATUS read to mask" "$build/selftest_$count.compare"; then
  echo "compare: selftest of a run without a STATUS read fails as it must (${run_seconds} s)"
else
  echo "compare: FAIL, a run without a STATUS read gave $run_result"
  failed=$((failed + 1))
fi

# Require a bench failure to fail the run even where the traces agree
# A clear sweep that starts after the completion's window fails the bench on both revisions.
count=$((count + 1))
echo "compare: selftest run $count, a clear sweep that misses its window, which must fail on both revisions"
compare_run "selftest_$count" "$build/revd/rtl" "$revd_files" "+test=clear_completion +clear_lead=4"
if [ "$run_result" = BROKEN ]; then
  echo "compare: selftest of a failing bench run fails as it must (${run_seconds} s)"
else
  echo "compare: FAIL, a bench run that fails on both revisions gave $run_result"
  failed=$((failed + 1))
fi

# Require the revision byte check to refuse a trace compared with itself
echo "compare: selftest, revision C's trace against itself as revision D, which must differ"
if python3 tests/revd/compare_traces.py "$build/selftest_1.revc" "$build/selftest_1.revc" --revisions 2 3 \
    > "$build/selftest_revision.compare" 2>&1; then
  echo "compare: FAIL, the revision byte check passed revision C as revision D"
  failed=$((failed + 1))
elif grep -q "STATUS\[31:24\] reads 02 and 02, expected 02 and 03" "$build/selftest_revision.compare"; then
  grep -m 1 "STATUS" "$build/selftest_revision.compare"
  echo "compare: selftest of the revision byte differs as it must"
else
  cat "$build/selftest_revision.compare"
  echo "compare: FAIL, the revision byte check failed for another reason"
  failed=$((failed + 1))
fi

if [ "$failed" -ne 0 ]; then
  echo "compare: selftest FAIL, $failed of 5 checks"
  exit 1
fi
echo "compare: selftest PASS, the late group copy differs in both runs, and a run without STATUS reads, a failing run and a wrong revision byte are caught"
