name = "bss_top_eco2"
include = ["signoff/bss_top.limits.toml", "signoff/bss_top.sources.toml"]
# the patched copy, whose paths count from the project's root (make eco-design ECO=eco2)
design = "build/eco2/design.json"

# The gate-level workload needs about 2,300 to 2,400 s of CPU on the final
# netlist since the clock gates, twice the time before them, which the
# time-out of patience 2 (40 minutes) no longer leaves room for.
patience = 3

[files]
synth = "build/eco2/synth/bss_top.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

[platform]
lef = [
    "build/platform/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/platform/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/bss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bss_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after the floorplan, and the RTL ties the scan outputs low"

# Planted faults, each applied to the patched copy that the design names:
# those of the base, then those of the ECO. The build folder is large, so
# the copy of each fault that the testbench must catch takes the patched
# copy's case files by name.
[[fault]]
name = "ca_age_limit"
build = "patch -s -d build/eco2/src -p1 < tests/faults/ca_age_limit.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "twiddle_sign"
build = "patch -s -d build/eco2/src -p1 < tests/faults/twiddle_sign.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "reserved_entry"
build = "patch -s -d build/eco2/src -p1 < tests/faults/reserved_entry.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

# faults of the decode quality check, caught by the unit testbenches of the
# decoder's second pass and of the correlator's end of decode
[[fault]]
name = "abort_at_store_ignored"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/abort_at_store_ignored.patch"
command = "cd build/eco2/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "guard_short"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/guard_short.patch"
command = "cd build/eco2/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "held_record_overwritten"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/held_record_overwritten.patch"
command = "cd build/eco2/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "later_symbol_runs"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/later_symbol_runs.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "preempt_while_ending"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/preempt_while_ending.patch"
command = "cd build/eco2/src && mkdir -p build/corr && sh tests/unit/corr/run.sh --ending-blocks 3000"
says = "ERROR event"

[[fault]]
name = "quality_not_strict"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/quality_not_strict.patch"
command = "cd build/eco2/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "shift_taken_live"
build = "patch -s -d build/eco2/src -p1 < tests/faults/quality/shift_taken_live.patch"
command = "cd build/eco2/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

# Faults of the error interrupt. The testbench catches each by the new ID,
# by the read-back of CTRL, or by the level of evt_irq in the overrun, evtq
# and resets runs; a register in the error term only shows as a late edge,
# which the host unit testbench checks edge by edge.
[[fault]]
name = "bit2_ignored"
build = "patch -s -d build/eco2/src -p1 < eco/eco2/faults/bit2_ignored.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "error_term_without_drops"
build = "patch -s -d build/eco2/src -p1 < eco/eco2/faults/error_term_without_drops.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "error_term_without_overruns"
build = "patch -s -d build/eco2/src -p1 < eco/eco2/faults/error_term_without_overruns.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "interrupt_held_after_clear"
build = "patch -s -d build/eco2/src -p1 < eco/eco2/faults/interrupt_held_after_clear.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "old_revision"
build = "patch -s -d build/eco2/src -p1 < eco/eco2/faults/old_revision.patch"
fails = "bench"
needs = ["build/eco2/src/tests/cases/*/*.hex"]

[[fault]]
name = "error_term_registered"
build = "patch -s -d build/eco2/src -p1 < eco/eco2/faults/error_term_registered.patch"
command = "cd build/eco2/src && sh tests/unit/host/run.sh"
says = "IRQ bit 2 set at edge"

# clock-domain crossings, all in the host's register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_apb.req", "u_host.u_regs.ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_apb.held_addr", "u_host.u_apb.held_wdata", "u_host.u_apb.held_write"]
reason = "held by the pclk side from before the request rises until the acknowledge returns; the clk side uses them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_regs.held_rdata", "u_host.u_regs.held_error"]
reason = "written by the clk side in the cycle it raises the acknowledge and held until the request falls; the pclk side takes them only on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_sync_rst.stage1", "u_host.u_sync_clk_reset.stage1"]
reason = "the clk-domain reset, synchronized into clk and, for the APB slave's view of it, into pclk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_sync_preset.stage1"]
reason = "the pclk-domain reset, synchronized into pclk"

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, so bits 1:0 are ignored, and no register has a field above bit 23"

# The ECO is made on the metal and via layers alone, from the spare cells
# of the base: every cell of the base's final layout, fill included, stays
# in its place, and M5 to M7 with the vias above M4 stay as the base has
# them, since the touched nets are routed on M2 to M4 and every other net
# keeps its wires (flow/eco/README.rst, section Metal-only mode).
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "V5", "M6", "V6", "M7", "V4"]

# No cell is added: the frozen check's base layers hold every cell of the
# base in its place, and both netlists hold the same cells. Its figure
# cells_added counts the three spare flops that become registers of the
# clock tree (u_host.u_regs.err_irq_enable and the two nonzero flags).
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
