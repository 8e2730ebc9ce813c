include = ["signoff/bss_top.limits.toml", "signoff/bss_top.sources.toml"]
design = "design.json"

# The gate-level workload needs about 2,300 to 2,400 s of CPU on the final
# netlist since the clock gates, twice the time before them, which the
# time-out of patience 2 (40 minutes) no longer leaves room for.
patience = 3

[files]
synth = "build/flow/synth/bss_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[platform]
lef = [
    "build/platform/asap7_tech_m7.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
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

# planted faults that the testbench must catch
[[fault]]
patch = "tests/faults/ca_age_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/twiddle_sign.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reserved_entry.patch"
fails = "bench"

# faults of the decode quality check, caught by the unit benches of the
# decoder's second pass and of the correlator's end of decode
[[fault]]
patch = "tests/faults/quality/abort_at_store_ignored.patch"
command = "sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
patch = "tests/faults/quality/guard_short.patch"
command = "sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
patch = "tests/faults/quality/held_record_overwritten.patch"
command = "sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
patch = "tests/faults/quality/later_symbol_runs.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/quality/preempt_while_ending.patch"
command = "mkdir -p build/corr && sh tests/unit/corr/run.sh --ending-blocks 3000"
says = "ERROR event"

[[fault]]
patch = "tests/faults/quality/quality_not_strict.patch"
command = "sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
patch = "tests/faults/quality/shift_taken_live.patch"
command = "sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

# faults of the error interrupt, caught by the testbench or by the host
# unit bench's edge checks
[[fault]]
patch = "tests/faults/error_irq/bit2_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_irq/error_term_without_drops.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_irq/error_term_without_overruns.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_irq/interrupt_held_after_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_irq/old_revision.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_irq/error_term_registered.patch"
command = "sh tests/unit/host/run.sh"
says = "IRQ bit 2 set at edge"

[[fault]]
patch = "tests/faults/error_irq/queue_term_registered.patch"
command = "sh tests/unit/host/run.sh"
says = "IRQ queue term alone"

[[fault]]
patch = "tests/faults/error_irq/irq_register_without_reset.patch"
command = "sh tests/unit/host/run.sh"
says = "IRQ rst_n with the error interrupt high"

# faults of the commit request, caught by the host unit bench, which gives
# the acknowledge itself
[[fault]]
patch = "tests/faults/commit/commit_waits_for_block.patch"
command = "sh tests/unit/host/run.sh"
says = "COMMIT second COMMIT while one is pending: access"

[[fault]]
patch = "tests/faults/commit/commit_lost_at_copy_edge.patch"
command = "sh tests/unit/host/run.sh"
says = "COMMIT after a COMMIT served at the copy edge"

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
