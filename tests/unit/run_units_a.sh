#!/usr/bin/env bash
# Unit tests of the key, bitonic, key buffer and box store units
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/units_a"
seed=${SEED:-1}
jobs=${JOBS:-2}
failures=0

mkdir -p "$build"
cd "$root" || exit 1

# Build one testbench with its unit
build_test() {
  local name=$1
  shift
  local folder="$build/$name"

  echo "== build $name"
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module "${name}_tb" --Mdir "$folder/obj" -o sim \
      rtl/bvhb_pkg.sv "$@" "tests/unit/${name}_tb.sv" > "$folder/build.log" 2>&1; then
    echo "   FAIL: build error, see $folder/build.log"
    failures=$((failures + 1))
    return 1
  fi
}

# Run a built testbench; a negative run must end on a failed assertion
run_test() {
  local name=$1
  local expect=$2
  local plusarg=${3:-}
  local log="$build/$name/run${plusarg:+_${plusarg#+}}.log"

  echo "== run $name ${plusarg} (expect $expect)"
  "$build/$name/obj/sim" "+verilator+seed+$seed" $plusarg > "$log" 2>&1
  local status=$?
  grep -E "^(ERROR|$name:)" "$log" | tail -n 3 | sed 's/^/   /'

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "^$name: PASS" "$log"; then
      echo "   ok"
      return
    fi
    echo "   FAIL (exit $status), see $log"
  else
    if [ $status -ne 0 ] && grep -q "Assertion failed" "$log"; then
      echo "   ok, the assertion fired"
      return
    fi
    echo "   FAIL: the assertion did not fire (exit $status), see $log"
  fi
  failures=$((failures + 1))
}

clock_gate="rtl/bvhb_clock_gate.sv tests/unit/clock_gate_model.sv"

# Key unit
if build_test key rtl/bvhb_key.sv; then
  run_test key pass
fi

# Bitonic run former
if build_test bitonic rtl/bvhb_bitonic_compare.sv rtl/bvhb_bitonic.sv; then
  run_test bitonic pass
fi

# Key buffer, then a read and a write in one cycle
if build_test key_buffer rtl/bvhb_key_buffer.sv rtl/bvhb_sram_128x64.sv tb/models/fakeram7_128x64.sv $clock_gate; then
  run_test key_buffer pass
  run_test key_buffer fail +collide
fi

# Box store, then a read right after a write
if build_test box_store rtl/bvhb_box_store.sv rtl/bvhb_sram_256x64.sv tb/models/fakeram_256x64.sv $clock_gate; then
  run_test box_store pass
  run_test box_store fail +collide
fi

if [ $failures -ne 0 ]; then
  echo "units_a: $failures FAILED"
  exit 1
fi
echo "units_a: all passed"
