#!/bin/sh
# runs the floorplan check on a placed design with planted faults; passes only if the check fails on each
set -u
case_dir=$1
placed_def=$2
scan_chains=$3
work=$4
mkdir -p "$work"

sed -f "$case_dir/def.sed" "$placed_def" > "$work/placed.def" || exit 1
sed -f "$case_dir/chains.sed" "$scan_chains" > "$work/scan_chains.tsv" || exit 1

if CHECK_DEF="$work/placed.def" CHECK_CHAINS="$work/scan_chains.tsv" \
   CHECK_SETTINGS="flow/settings.tcl $case_dir/settings.tcl" \
   ${OPENROAD:-openroad} -no_init -no_splash -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "floorplan check passed a design with planted faults ($work/check.log)"
  exit 1
fi

missing=0
while IFS= read -r item; do
  if ! grep -qF "FAIL $item" "$work/check.log"; then
    echo "floorplan check missed: $item"
    missing=1
  fi
done < "$case_dir/expected.txt"
if [ $missing -ne 0 ]; then
  exit 1
fi
grep '^FAIL' "$work/check.log"
echo "floorplan check failed on every planted fault"
