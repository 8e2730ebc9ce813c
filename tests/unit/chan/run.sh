#!/bin/sh
# channelizer unit test: vectors from the specification's formulas, then the testbench
# usage: tests/unit/chan/run.sh [PFB_MULTS]
set -e
cd "$(dirname "$0")/../../.."
mults=${1:-6}
spacing=$(( (24 + mults - 1) / mults ))
out=build/chan/unit/m$mults
python3 tests/unit/chan/make_vectors.py --spacing "$spacing" --out "$out/vectors"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --timescale 1ns/1ps --top-module chan_tb -GPFB_MULTS="$mults" --Mdir "$out/obj" \
  rtl/chan_*.sv rtl/clock_gate.sv rtl/sram_64x256.sv rtl/models/fakeram7_64x256.sv rtl/models/ICGx1_ASAP7_75t_R.sv \
  tests/unit/chan/chan_gate_check.sv tests/unit/chan/chan_tb.sv \
  > "$out/build.log" 2>&1
"$out/obj/Vchan_tb" +verilator+rand+reset+2 +vectors="$out/vectors" | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
