#!/bin/bash
# Usage: equiv_release.sh GOLD_CHECKOUT GATE_CHECKOUT WORK_DIR
set -e -o pipefail

gold=$(realpath "$1")
gate=$(realpath "$2")
work=$3
mkdir -p "$work"
export EQUIV_WORK=$work

# SIDES
# Each side is elaborated from its own file list, and its functional gates
# become enables on the ungated clock.
masked=""
for pair in $EQUIV_MASKED; do
  masked="$masked --masked $pair"
done

for side in gold gate; do
  root=${!side}
  EQUIV_RTL=$root EQUIV_OUT=$work/$side.json \
    EQUIV_FILES="$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")" \
    yosys -q -c scripts/equiv_read.tcl -l "$work/${side}_read.log" > /dev/null
  echo "$side: $(python3 scripts/equiv_gates.py "$work/$side.json" "$work/${side}_enables.json" --top "$DESIGN" \
    --test-enable scan_en --macro "$MACRO_MASTER" --registers "$work/$side.registers" $masked)"
done

# REGISTERS BY NAME
if ! diff "$work/gold.registers" "$work/gate.registers" > "$work/registers.diff"; then
  echo "EQUIV FAIL registers differ by name or width"
  cat "$work/registers.diff"
  exit 1
fi
echo "registers: $(wc -l < "$work/gold.registers") named registers, $(awk '{ bits += $2 } END { print bits }' "$work/gold.registers") bits on each side"

# PROOF
if ! yosys -q -c scripts/equiv_release.tcl -l "$work/equiv.log" > /dev/null; then
  grep -i "unproven" "$work/equiv.log" | head -40
  echo "EQUIV FAIL"
  exit 1
fi
grep "equivalent\|proven" "$work/status.txt"
echo "EQUIV PASS"
