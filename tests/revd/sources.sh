#!/bin/sh
# Patched copies for revision D tests
# Usage: tests/revd/sources.sh FOLDER
set -eu
if [ $# -ne 1 ]; then
  echo "usage: tests/revd/sources.sh FOLDER"
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=$1
rm -rf "$folder/revc" "$folder/revd" "$folder/bench"
mkdir -p "$folder/revc" "$folder/revd" "$folder/bench/tb"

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

# Copy and patch rtl/ for revisions C and D, and the bench for revision D
echo "sources: patching copies of rtl/ and tb/ in $folder"
cp -r rtl "$folder/revc/rtl"
apply_patches "$folder/revc" eco/revb_rtl.patch eco/revc_rtl.patch
cp -r rtl "$folder/revd/rtl"
apply_patches "$folder/revd" eco/revb_rtl.patch eco/revc_rtl.patch eco/revd_rtl.patch eco/revd_fix_rtl.patch
cp tb/bvhb_tb.sv "$folder/bench/tb/"
apply_patches "$folder/bench" eco/revb_tb.patch eco/revc_tb.patch eco/revd_tb.patch eco/revd_fix_tb.patch

# List each revision's sources in the compile order of its design file
for revision in revc revd; do
  python3 -c '
import json, os, sys
names = [os.path.basename(path) for path in json.load(open(sys.argv[1]))["files"]]
print(" ".join(os.path.join(sys.argv[2], name) for name in names))
' "eco/${revision}_design.json" "$folder/$revision/rtl" > "$folder/$revision/files.txt"
  for file in $(cat "$folder/$revision/files.txt"); do
    if [ ! -f "$file" ]; then
      echo "sources: FAIL, $file is listed but the patched copy has no such file"
      exit 1
    fi
  done
done
