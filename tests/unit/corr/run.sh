#!/bin/sh
# corr unit test: reference data, then the testbench in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/corr/unit
python3 "$root/tests/unit/corr/corr_ref.py" "$out" "$@" > "$out.events.txt"
verilator --binary --timing -j 4 -O2 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module corr_tb -Mdir "$out/obj" \
  "$root/tests/unit/corr/corr_tb.sv" "$root/tests/unit/corr/corr_gate_check.sv" \
  "$root"/rtl/corr_*.sv "$root/rtl/clock_gate.sv" "$root/rtl/models/ICGx1_ASAP7_75t_R.sv" "$root/rtl/sram_64x256.sv" "$root/rtl/sram_256x256.sv" \
  "$root/rtl/models/fakeram7_64x256.sv" "$root/rtl/models/fakeram7_256x256.sv" > "$out.build.log"
cd "$root"
"$out/obj/Vcorr_tb" +data="$out" +verilator+rand+reset+2 +verilator+seed+7 | tee "$out.log"

# the simulation ends without an exit status of its own
grep -q "^1 passed, 0 failed" "$out.log"
