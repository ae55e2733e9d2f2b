#!/bin/sh
# Usage: stage_md5.sh BUILD [REFERENCE]
set -u
build=$1
reference=${2:-}

# STAGE OUTPUTS
# A SPEF file carries the time of its writing, so its *DATE line is left out of the sum.
stages="synth.v floorplan.odb pdn.odb scan.odb global_place.odb place.odb cts_tree.odb cts.odb test_hold.odb
global_route.odb detail_route.odb detail_route.spef eco_func.odb eco_func.spef eco_shift.odb eco_shift.spef fill.odb
final.odb final.spef final.v final.def"
sums=$(mktemp)
trap 'rm -f "$sums"' EXIT
status=0
for name in $stages; do
  file=$build/$name
  if [ ! -f "$file" ]; then
    echo "missing  $name"
    status=1
    continue
  fi
  case $name in
    *.spef) sum=$(grep -v '^\*DATE ' "$file" | md5sum | cut -d' ' -f1) ;;
    *) sum=$(md5sum < "$file" | cut -d' ' -f1) ;;
  esac
  echo "$sum  $name" >> "$sums"
done

# COMPARISON
if [ -z "$reference" ]; then
  cat "$sums"
  exit $status
fi
while read -r sum name; do
  expected=$(awk -v name="$name" '$2 == name {print $1}' "$reference")
  if [ -z "$expected" ]; then
    verdict="no reference"
    status=1
  elif [ "$expected" = "$sum" ]; then
    verdict=match
  else
    verdict=DIFFERS
    status=1
  fi
  printf '%s  %-18s %s\n' "$sum" "$name" "$verdict"
done < "$sums"
lines=$(wc -l < "$sums")
references=$(grep -c "^[0-9a-f]" "$reference")
if [ "$lines" -ne "$references" ]; then
  echo "$references sums in the reference, $lines here"
  status=1
fi
[ $status -eq 0 ] && echo "stage sums: every stage matches $reference" || echo "stage sums: FAIL"
exit $status
