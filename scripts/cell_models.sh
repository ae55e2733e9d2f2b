#!/bin/bash
set -euo pipefail
shopt -s nullglob

output=$1
library=$FLOW_HOME/platforms/asap7/lib/NLDM

# LIBERTY FUNCTIONS
# Typical views of every threshold flavor, with the file dates that the flow reads.
commands=""
for vt in L SL R; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    files=($library/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2201*.lib* $library/asap7sc7p5t_${group}_${vt}VT_TT_nldm_2111*.lib*)
    [ ${#files[@]} -eq 1 ] || { echo "expected one ${group} ${vt}VT TT Liberty, found ${#files[@]}" >&2; exit 1; }
    commands="$commands read_liberty -ignore_miss_func ${files[0]};"
  done
done
yosys -q -p "$commands write_verilog -noattr $output.functions"

# CLOCK GATES
# The clock gates come out without a function, so each gets the latch model under its own name.
cp $output.functions $output.tmp
for cell in $(grep -ho 'cell *( *"\?ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $library/asap7sc7p5t_SEQ_*VT_TT_nldm_2201*.lib | sed 's/.*( *"\?//' | sort -u); do
  grep -q "^module $cell(" $output.functions && { echo "$cell already has a model" >&2; exit 1; }
  sed "s/CLOCK_GATE_CELL/$cell/" tests/netlist/clock_gate.v >> $output.tmp
done
mv $output.tmp $output
rm $output.functions
