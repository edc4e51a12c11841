#!/bin/sh
# Patched copies for bvhb_512 tests
# Usage: tests/d512/sources.sh FOLDER
set -eu
if [ $# -ne 1 ]; then
  echo "usage: tests/d512/sources.sh FOLDER"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=$1
rm -rf "$folder/d512" "$folder/bench"
mkdir -p "$folder/d512" "$folder/bench/tb"

# Apply patches in order to a folder holding a copy of rtl/ or tb/
apply_patches() {
  target=$1
  shift
  for patch_file in "$@"; do
    if [ ! -f "$patch_file" ]; then
      echo "sources: FAIL, $patch_file does not exist"
      exit 1
    fi
    if ! patch -p1 --no-backup-if-mismatch -d "$target" < "$patch_file" >> "$target/patch.log" 2>&1; then
      cat "$target/patch.log"
      echo "sources: FAIL, $patch_file does not apply in $target"
      exit 1
    fi
  done
}

# Copy and patch rtl/ and the bench
echo "sources: patching copies of rtl/ and tb/ in $folder"
cp -r rtl "$folder/d512/rtl"
apply_patches "$folder/d512" eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch d512/rtl.patch
cp tb/bvhb_tb.sv "$folder/bench/tb/"
apply_patches "$folder/bench" eco/revb_tb.patch eco/revc_tb.patch eco/revd_tb.patch eco/revd_fix_tb.patch d512/tb.patch

# List the sources in the compile order of the design file
if [ ! -f d512/design.json ]; then
  echo "sources: FAIL, d512/design.json does not exist"
  exit 1
fi
python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]]
print(" ".join(os.path.join(sys.argv[2], name) for name in names))
' d512/design.json "$folder/d512/rtl" > "$folder/d512/files.txt"
for file in $(cat "$folder/d512/files.txt"); do
  if [ ! -f "$file" ]; then
    echo "sources: FAIL, $file is listed but the patched copy has no such file"
    exit 1
  fi
done

# List the macro models that the bench patch adds
ls "$folder"/bench/tb/models/*.sv > "$folder/bench/models.txt" 2>/dev/null || true
for macro in fakeram7_64x256 fakeram_256x128; do
  if ! grep -q "/$macro.sv$" "$folder/bench/models.txt"; then
    echo "sources: FAIL, the bench patch adds no model of $macro"
    exit 1
  fi
done
