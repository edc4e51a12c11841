#!/bin/sh
# Node stream comparison of bvhb_512 with revision D
# Usage: tests/d512/compare.sh [short|all|selftest]
set -eu
mode=${1:-short}
case "$mode" in
  short | all | selftest) ;;
  *)
    echo "usage: tests/d512/compare.sh [short|all|selftest]"
    exit 2
    ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/d512_cmp
rm -rf "$build"
mkdir -p "$build/revd"

# Patch a copy of rtl/ to revision D
echo "compare: patching a copy of rtl/ to revision D"
cp -r rtl "$build/revd/rtl"
for patch_file in eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch; do
  if ! patch -p1 --no-backup-if-mismatch -d "$build/revd" < "$patch_file" >> "$build/revd/patch.log" 2>&1; then
    cat "$build/revd/patch.log"
    echo "compare: FAIL, $patch_file does not apply"
    exit 1
  fi
done
revd_files=$(python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]]
print(" ".join(os.path.join(sys.argv[2], name) for name in names))
' eco/revd_design.json "$build/revd/rtl")

# Patch a copy to bvhb_512, with the models of its macros
tests/d512/sources.sh "$build"
d512_files=$(cat "$build/d512/files.txt")
revd_models="tb/models/fakeram7_128x64.sv tb/models/fakeram_256x64.sv"
d512_models="$build/bench/tb/models/fakeram7_64x256.sv $build/bench/tb/models/fakeram_256x128.sv"
cells="tests/unit/clock_gate_model.sv tests/unit/tie_cell_model.sv"

# Trace the node stream of one run
trace_run() {
  trace_folder=$1
  trace_name=$2
  library=$3
  files=$4
  models=$5
  SIM_THREADS=2 timeout 900 tools/simulate.sh bvhb_node_trace "$library" $files $models $cells tests/d512/node_trace.sv \
    +beats="$trace_folder/beats.hex" +trace="$trace_folder/$trace_name.trace" \
    +roots="$(cat "$trace_folder/roots.txt")" > "$trace_folder/$trace_name.log" 2>&1
}

# Tell whether a run finished with its own ID and no sticky error
run_sound() {
  log=$1
  id=$2
  grep -q "^node_trace: ID $id$" "$log" && grep -q "^node_trace: ERRORS 00000000$" "$log" \
    && grep -q "^node_trace: [0-9]* nodes, \([0-9]*\) roots of \1," "$log"
}

# Run one chunk list on revision D and on a copy of bvhb_512 side by side, and compare
# Sets run_result to PASS, DIFFER (the streams differ) or BROKEN (a run failed or did not finish).
compare_run() {
  folder="$build/$1"
  d512_library=$2
  d512_run_files=$3
  list=$4
  seed=$5
  start=$(date +%s)
  python3 tests/d512/compare_nodes.py beats --mode "$list" --seed "$seed" --out "$folder" | sed 's/^/  /'
  trace_run "$folder" revd "$build/revd/rtl" "$revd_files" "$revd_models" &
  revd_pid=$!
  trace_run "$folder" d512 "$d512_library" "$d512_run_files" "$d512_models" &
  d512_pid=$!
  revd_status=0
  wait "$revd_pid" || revd_status=$?
  d512_status=0
  wait "$d512_pid" || d512_status=$?
  run_result=PASS
  if ! python3 tests/d512/compare_nodes.py compare "$folder/revd.trace" "$folder/d512.trace" \
      --chunks "$folder/chunks.json" --model > "$folder/compare" 2>&1; then
    run_result=DIFFER
  fi
  if [ "$revd_status" -ne 0 ] || [ "$d512_status" -ne 0 ] || ! run_sound "$folder/revd.log" 42564842 \
      || ! run_sound "$folder/d512.log" 42564835; then
    run_result=BROKEN
    echo "  revision D: exit status $revd_status, $(grep -c '^node_trace' "$folder/revd.log" || true) report lines;" \
      "bvhb_512: exit status $d512_status, $(grep -c '^node_trace' "$folder/d512.log" || true) report lines"
  fi
  run_seconds=$(($(date +%s) - start))
  grep -v "^compare: field " "$folder/compare" | sed 's/^/  /'
}

failed=0
count=0

# Compare bvhb_512 with revision D on the chosen chunk lists
if [ "$mode" != selftest ]; then
  if [ "$mode" = all ]; then
    runs="short:1 all:1 all:2 all:3 all:4 all:5 all:6 all:7 all:8 all:9 all:10 all:11 all:12"
  else
    runs="short:1"
  fi
  for run in $runs; do
    count=$((count + 1))
    list=${run%:*}
    seed=${run#*:}
    echo "compare: run $count, $list chunk list, seed $seed"
    compare_run "run_$count" "$build/d512/rtl" "$d512_files" "$list" "$seed"
    if [ "$run_result" = PASS ]; then
      echo "compare: PASS $list seed $seed (${run_seconds} s)"
    else
      echo "compare: FAIL $list seed $seed, $run_result (${run_seconds} s, logs $build/run_$count)"
      failed=$((failed + 1))
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "compare: FAIL, $failed of $count runs"
    exit 1
  fi
  totals=$(cat "$build"/run_*/compare | awk '/^compare: PASS, / { chunks += $3; nodes += $5 } END { print chunks, nodes }')
  echo "compare: PASS, $count runs, ${totals% *} chunks and ${totals#* } nodes equal field for field"
  exit 0
fi

# Make a copy of bvhb_512 with one edit to its stack, and refuse an edit that matched nothing
broken_copy() {
  name=$1
  edit=$2
  mkdir -p "$build/$name"
  cp -r "$build/d512/rtl" "$build/$name/rtl"
  stack="$build/$name/rtl/bvhb_emitter_stack.sv"
  sed -i "$edit" "$stack"
  changed=$(diff "$build/d512/rtl/bvhb_emitter_stack.sv" "$stack" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "compare: FAIL, the edit for $name changed $changed lines of bvhb_emitter_stack.sv instead of 1"
    exit 1
  fi
  broken_files=$(echo "$d512_files" | sed "s#$build/d512/rtl#$build/$name/rtl#g")
}

# Require a copy to differ in the named fields alone
expect_fields() {
  name=$1
  fields=$2
  count=$((count + 1))
  echo "compare: selftest $count, $name copy, which must differ in $fields"
  compare_run "selftest_$count" "$build/$name/rtl" "$broken_files" short 1
  if [ "$run_result" = DIFFER ] && grep -q "^compare: fields that differ: $fields$" "$build/selftest_$count/compare"; then
    echo "compare: selftest $name differs in $fields as it must (${run_seconds} s)"
  else
    echo "compare: FAIL, the $name copy gave $run_result, $(grep '^compare: fields that differ' \
      "$build/selftest_$count/compare" || echo 'no field list')"
    failed=$((failed + 1))
  fi
}

# Move the count field one bit up
broken_copy count_moved "s/assign count_field = NODE_COUNT_BITS'(merged_count);/assign count_field = NODE_COUNT_BITS'({merged_count, 1'b0});/"
expect_fields count_moved count

# Rotate the box field by one byte
broken_copy box_moved "s/node_data <= {count_field, stack_level\[0\], merged_box,/node_data <= {count_field, stack_level[0], {merged_box[39:0], merged_box[47:40]},/"
expect_fields box_moved box

# Swap the children
broken_copy children_swapped "s/merged_box, right_child_field, left_child_field,/merged_box, left_child_field, right_child_field,/"
expect_fields children_swapped "left, right"

# Require the level mapping to refuse revision D's own levels
echo "compare: selftest, revision D's trace against itself with the levels lowered, which must differ in level"
if python3 tests/d512/compare_nodes.py compare "$build/selftest_1/revd.trace" "$build/selftest_1/revd.trace" \
    --chunks "$build/selftest_1/chunks.json" > "$build/selftest_levels.compare" 2>&1; then
  echo "compare: FAIL, revision D's levels passed as bvhb_512's"
  failed=$((failed + 1))
elif grep -q "^compare: fields that differ: level$" "$build/selftest_levels.compare"; then
  echo "compare: selftest of the level mapping differs in level as it must"
else
  grep "^compare: fields that differ" "$build/selftest_levels.compare" || tail -n 3 "$build/selftest_levels.compare"
  echo "compare: FAIL, the level mapping check failed for another reason"
  failed=$((failed + 1))
fi

# Require a run that stops early to fail
echo "compare: selftest, a trace cut after 1,000 nodes, which must fail"
head -n 1000 "$build/selftest_1/revd.trace" > "$build/selftest_cut.trace"
if python3 tests/d512/compare_nodes.py compare "$build/selftest_cut.trace" "$build/selftest_1/revd.trace" \
    --chunks "$build/selftest_1/chunks.json" --levels same > "$build/selftest_cut.compare" 2>&1; then
  echo "compare: FAIL, a cut trace passed"
  failed=$((failed + 1))
else
  grep -m 1 "nodes from" "$build/selftest_cut.compare" | sed 's/^ */  /'
  echo "compare: selftest of a cut trace fails as it must"
fi

if [ "$failed" -ne 0 ]; then
  echo "compare: selftest FAIL, $failed of 5 checks"
  exit 1
fi
echo "compare: selftest PASS, the moved count, the moved box, the swapped children, revision D's own levels and a cut trace are each caught"
