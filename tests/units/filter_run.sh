#!/bin/bash
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/pipe/bench}
WIDTH=${WIDTH:-24}
mkdir -p "$BUILD"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  -GW=$WIDTH --top-module filter_tb -Mdir "$BUILD/obj_$WIDTH" -o filter_tb \
  "$ROOT/tests/units/filter_tb.sv" "$ROOT/rtl/dcr_filter.sv" "$ROOT/rtl/dcr_mult_cs.sv" "$ROOT/rtl/dcr_filter_clamp_add.sv" \
  "$ROOT/rtl/dcr_ram_2p.sv" "$ROOT/models/fakeregfile_128x64.v" > "$BUILD/build_$WIDTH.log" 2>&1 \
  || { tail -30 "$BUILD/build_$WIDTH.log"; exit 1; }
"$BUILD/obj_$WIDTH/filter_tb" "$@" | tee "$BUILD/run_$WIDTH.log"
tail -1 "$BUILD/run_$WIDTH.log" | grep -q "^BENCH PASS$"
