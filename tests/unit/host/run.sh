#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/unit/host}
mkdir -p "$work"
cd "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module host_unit_tb -o host_sim \
  "$root/tests/unit/host/host_unit_tb.sv" "$root"/rtl/host_*.sv "$root/rtl/sync_2ff.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/revision_id.sv" "$root"/rtl/models/ICGx1_ASAP7_75t_R.sv "$root"/rtl/models/TIE*.sv >build.log
./obj_dir/host_sim | tee run.log
grep -q "host unit errors 0" run.log
