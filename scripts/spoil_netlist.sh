#!/bin/bash
set -euo pipefail

instance=$1
pin=$2
value=$3
input=$4
output=$5

# Exactly one pin of the named instance is tied to the value, whatever the netlist writer's pin order and layout.
INSTANCE=$instance PIN=$pin VALUE=$value perl -0pe '
  $count += s/(\\\Q$ENV{INSTANCE}\E\s*\((?:(?!\);).)*?\.\Q$ENV{PIN}\E\()[^)]*/$1$ENV{VALUE}/s;
  END { exit($count == 1 ? 0 : 1) }
' "$input" > "$output" || { echo "$instance/$pin not found once in $input" >&2; exit 1; }
