name = "bss_top_eco1"
include = ["signoff/bss_top.limits.toml", "signoff/bss_top.sources.toml"]
# the patched copy, whose paths count from the project's root (make eco1-design)
design = "build/eco1/design.json"

# the gate-level workload needs about 1,100 s of CPU on the final netlist
patience = 2

[files]
synth = "build/eco1/synth/bss_top.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
# those of release 1.0, then those of the ECO. The build folder is over
# 3 GB, so the copy of each fault that the testbench must catch takes the
# patched copy's case files by name. The ECO's faults inside the decoder's
# second pass and the correlator's end of decode show in the unit benches of
# those units, not in the top-level runs.
[[fault]]
name = "ca_age_limit"
build = "patch -s -d build/eco1/src -p1 < tests/faults/ca_age_limit.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/*/*.hex"]

[[fault]]
name = "twiddle_sign"
build = "patch -s -d build/eco1/src -p1 < tests/faults/twiddle_sign.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/*/*.hex"]

[[fault]]
name = "reserved_entry"
build = "patch -s -d build/eco1/src -p1 < tests/faults/reserved_entry.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/*/*.hex"]

[[fault]]
name = "abort_at_store_ignored"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/abort_at_store_ignored.patch"
command = "cd build/eco1/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "guard_short"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/guard_short.patch"
command = "cd build/eco1/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "held_record_overwritten"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/held_record_overwritten.patch"
command = "cd build/eco1/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "later_symbol_runs"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/later_symbol_runs.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/*/*.hex"]

[[fault]]
name = "preempt_while_ending"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/preempt_while_ending.patch"
command = "cd build/eco1/src && mkdir -p build/corr && sh tests/unit/corr/run.sh --ending-blocks 3000"
says = "ERROR event"

[[fault]]
name = "quality_not_strict"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/quality_not_strict.patch"
command = "cd build/eco1/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

[[fault]]
name = "shift_taken_live"
build = "patch -s -d build/eco1/src -p1 < eco/eco1/faults/shift_taken_live.patch"
command = "cd build/eco1/src && sh tests/unit/dec/run.sh 'quality_*'"
says = "FAIL quality"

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

# The layout starts from release 1.0's final layout. The ECO's new logic
# and the repair's buffers (eco1_*) are added cells, which the check counts
# but does not list. Its new flops join the clock tree, and the routed gates
# whose loads went to the new logic are removed. The list is printed by
# eco/eco1/frozen_except.py from the patch report.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "outline", "placement", "clock_tree"]
except = [
    # flops added by the ECO
    "u_corr.u_core.u_detector.ending$_SDFF_PP0_",
    "u_dec.dec_ending$_SDFFE_PP0P_",
    "u_dec.quality[0]$_DFFE_PP_",
    "u_dec.quality[1]$_DFFE_PP_",
    "u_dec.quality[2]$_DFFE_PP_",
    "u_dec.quality[3]$_DFFE_PP_",
    "u_dec.rejected$_SDFFE_PP0P_",
    "u_dec.settle[0]$_SDFFE_PP0P_",
    "u_dec.settle[1]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.overflow$_SDFFE_PP0P_",
    "u_dec.u_spectrum.passed$_DFFE_PP_",
    "u_dec.u_spectrum.runner_up[0]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[10]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[11]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[12]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[13]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[14]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[15]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[16]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[17]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[18]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[19]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[1]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[20]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[21]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[22]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[23]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[24]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[25]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[26]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[27]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[28]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[29]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[2]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[30]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[31]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[3]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[4]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[5]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[6]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[7]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[8]$_SDFFE_PP0P_",
    "u_dec.u_spectrum.runner_up[9]$_SDFFE_PP0P_",
    "u_host.u_regs.quality_shift[0]$_SDFFE_PP1P_",
    "u_host.u_regs.quality_shift[1]$_SDFFE_PP1P_",
    "u_host.u_regs.quality_shift[2]$_SDFFE_PP0P_",
    "u_host.u_regs.quality_shift[3]$_SDFFE_PP0P_",
    # routed gates whose loads the ECO took over, removed
    "_058100_",
    "_058174_",
    "_058175_",
    "_058176_",
    "_058177_",
    "_058178_",
    "_058179_",
    "_058193_",
    "_058202_",
    "_058203_",
    "_058204_",
    "_058205_",
    "_058206_",
    "_058207_",
    "_058208_",
    "_058216_",
    "_058238_",
    "_058240_",
    "_058241_",
    "_058247_",
    "_058248_",
    "_058249_",
    "_058250_",
    "_058266_",
    "_058267_",
    "_058268_",
    "_058269_",
    "_058270_",
    "_058271_",
    "_058272_",
    "_058429_",
    "_058447_",
    "_058448_",
    "_058449_",
    "_058452_",
    "_058454_",
    "_058457_",
    "_058458_",
    "_058469_",
    "_058470_",
    "_058493_",
    "_058500_",
    "_058501_",
    "_058765_",
    "_058770_",
    "_058822_",
    "_058823_",
    "_058830_",
    "_058833_",
    "_058835_",
    "_058837_",
    "_058844_",
    "_058845_",
    "_058846_",
    "_058847_",
    "_058848_",
    "_058855_",
    "_058856_",
    "_058857_",
    "_058861_",
    "_058862_",
    "_058870_",
    "_058883_",
    "_058886_",
    "_058887_",
    "_058888_",
    "_058893_",
    "_058896_",
    "_058922_",
    "_058929_",
    "_058931_",
    "_058932_",
    "_058937_",
    "_058939_",
    "_058940_",
    "_058947_",
    "_058949_",
    "_058956_",
    "_058959_",
    "_058960_",
    "_059000_",
    "_059038_",
    "_059039_",
    "_059040_",
    "_059048_",
    "_059056_",
    "_059060_",
    "_064735_",
    "_064736_",
    "_073881_",
    "_073882_",
    "_073883_",
    "_073884_",
    "_073885_",
    "_073887_",
    "_073898_",
    "_073900_",
    "_073901_",
    "_074358_",
    "_075542_",
    "_075543_",
    "_075544_",
    "_075545_",
    "_075546_",
    "_075547_",
    "_075548_",
    "_075549_",
    "_075550_",
    "_075551_",
    "_075552_",
    "_075553_",
    "_075554_",
    "_075555_",
    "_075556_",
    "_075557_",
    "_075558_",
    "_075559_",
    "_075560_",
    "_075561_",
    "_075562_",
    "_075563_",
    "_075564_",
    "_075565_",
    "_075566_",
    "_075567_",
    "_075568_",
    "_075569_",
    "_075570_",
    "_075571_",
    "_075572_",
    "_075573_",
    "_075574_",
    "_075575_",
    "_075576_",
    "_075577_",
    "_075578_",
    "_075579_",
    "_075580_",
    "_075581_",
    "_075582_",
    "_075583_",
    "_075584_",
    "_075585_",
    "_075586_",
    "_075587_",
    "_075588_",
    "_075589_",
    "_075590_",
    "_075591_",
    "_075592_",
    "_075593_",
    "_075594_",
    "_075595_",
    "_075596_",
    "_075597_",
    "_075598_",
    "_075599_",
    "_075600_",
    "_075601_",
    "_075602_",
    "_075603_",
    "_075604_",
    "_075605_",
    "_075606_",
    "_075607_",
    "_075608_",
    "_075611_",
    "_075612_",
    "_075613_",
    "_075614_",
    "_075615_",
    "_075616_",
    "_075617_",
    "_075618_",
    "_075619_",
    "_075620_",
    "_075621_",
    "_075622_",
    "_075623_",
    "_075624_",
    "_075625_",
    "_075628_",
    "_075630_",
    "_075631_",
    "_075632_",
    "_075633_",
    "_075634_",
    "_075635_",
    "_075636_",
    "_075637_",
    "_075638_",
    "_075639_",
    "_075640_",
    "_075641_",
    "_075642_",
    "_075643_",
    "_075644_",
    "_075646_",
    "_075647_",
    "_075648_",
    "_075649_",
    "_075650_",
    "_075651_",
    "_075652_",
    "_075653_",
    "_075654_",
    "_075655_",
    "_075656_",
    "_075657_",
    "_075658_",
    "_075659_",
    "_075660_",
    "_075661_",
    "_075662_",
    "_075663_",
    "_075664_",
    "_075665_",
    "_075666_",
    "_075667_",
    "_075668_",
    "_075669_",
    "_075670_",
    "_075671_",
    "_075672_",
    "_075673_",
    "_075674_",
    "_075675_",
    "_075676_",
    "_075677_",
    "_075678_",
    "_075679_",
    "_075680_",
    "_075681_",
    "_075682_",
    "_075683_",
    "_075684_",
    "_075685_",
    "_075686_",
    "_075687_",
    "_075688_",
    "_075689_",
    "_075690_",
    "_075691_",
    "_075692_",
    "_075693_",
    "_075694_",
    "_075695_",
    "_075696_",
    "_075717_",
    "_075718_",
    "_078718_",
    "_082443_",
    "_082444_",
    "_082473_",
    "_082475_",
    "_082476_",
    "_082478_",
    "_082488_",
    "_082491_",
    "_082493_",
    "_082494_",
    "_082495_",
    "_082499_",
    "_082502_",
    "_082503_",
    "_082504_",
    "_082506_",
    "_082507_",
    "_082508_",
    "_082509_",
    "_082511_",
    "_082512_",
    "_082513_",
    "_082514_",
    "_082515_",
    "_082516_",
    "_082519_",
    "_082520_",
    "_082521_",
    "_082524_",
    "_082525_",
    "_082940_",
    "_082944_",
    "_082945_",
    "_082946_",
    "_082947_",
    "_082948_",
    "_082949_",
    "_082950_",
    "_082951_",
    "_082952_",
    "_082953_",
    "_082954_",
    "_082955_",
    "_082956_",
    "_082957_",
    "_082958_",
    "_082959_",
    "_082986_",
    "_083012_",
    "_083278_",
    "_085029_",
    "_085030_",
    "_085031_",
    "_085032_",
    "_085671_",
    "_086236_",
    "_086237_",
    "_086249_",
    "_086250_",
    "_086251_",
    "_086252_",
    "_086253_",
    "_086254_",
    "_086255_",
    "_086256_",
    "_086257_",
    "_086258_",
    "_086259_",
    "_086260_",
    "_086261_",
    "_086262_",
    "_086263_",
    "_086285_",
    "_086395_",
    "_087786_",
    "_087788_",
    "_088693_",
    "_088694_",
    "_088695_",
    "_088696_",
    "_088697_",
    "_088698_",
    "_088699_",
    "_088700_",
    "_088701_",
    "_088702_",
    "_088703_",
    "_088704_",
    "_088705_",
    "_088706_",
    "_088707_",
    "_088708_",
    "_088709_",
    "_088727_",
    "_088924_",
    "_088951_",
    "_088956_",
    "_089047_",
    "_089048_",
    "_089050_",
    "_089369_",
    "_089623_",
    "_089624_",
    "_089625_",
    "_089626_",
    "_089627_",
    "_089628_",
    "_089629_",
    "_089630_",
    "_089631_",
    "_089632_",
    "_089633_",
    "_089634_",
    "_089635_",
    "_089636_",
    "_089637_",
    "_089638_",
    "_089639_",
    "_089640_",
    "_089641_",
    "_089642_",
    "_089643_",
    "_089644_",
    "_089645_",
    "_089646_",
    "_089647_",
    "_089648_",
    "_089649_",
    "_089650_",
    "_089651_",
    "_089652_",
    "_089653_",
    "_089654_",
    "_089681_",
    "_089682_",
    "_089715_",
    "_089717_",
    "_089719_",
    "_089720_",
    "_089721_",
    "_089723_",
    "_089724_",
    "_089725_",
    "_089726_",
    "_089727_",
    "_089885_",
    "_089903_",
    "_089978_",
    "_090355_",
    "_090356_",
    "_090357_",
    "_090359_",
    "_090360_",
    "_090361_",
    "_090362_",
    "_090363_",
    "_090364_",
    "_090365_",
    "_090366_",
    "_090367_",
    "_090368_",
    "_090369_",
    "_090370_",
    "_090371_",
    "_090372_",
    "_090373_",
    "_090374_",
    "_090375_",
    "_090376_",
    "_090377_",
    "_090378_",
    "_090379_",
    "_090380_",
    "_090381_",
    "_090382_",
    "_090383_",
    "_090384_",
    "_090385_",
    "_090386_",
    "_090387_",
    "_090388_",
    "_090389_",
    "_090390_",
    "_090391_",
    "_090392_",
    "_090393_",
    "_090394_",
    "_090395_",
    "_090396_",
    "_090397_",
    "_090398_",
    "_090399_",
    "_090400_",
    "_090401_",
    "_090402_",
    "_090403_",
    "_090404_",
    "_090405_",
    "_090406_",
    "_090407_",
    "_090408_",
    "_090409_",
    "_090410_",
    "_090411_",
    "_090412_",
    "_090413_",
    "_090414_",
    "_090415_",
    "_090416_",
    "_090417_",
    "_090418_",
    "_090419_",
    "_090420_",
    "_090421_",
    "_090422_",
    "_090423_",
    "_090424_",
    "_090425_",
    "_090426_",
    "_090427_",
    "_090428_",
    "_090429_",
    "_090430_",
    "_090431_",
    "_090432_",
    "_090433_",
    "_090434_",
    "_090435_",
    "_090436_",
    "_090437_",
    "_090438_",
    "_090439_",
    "_090440_",
    "_090441_",
    "_090442_",
    "_090443_",
    "_090444_",
    "_090445_",
    "_090446_",
    "_090447_",
    "_090448_",
    "_090449_",
    "_090450_",
    "_090451_",
    "_090452_",
    "_090453_",
    "_090454_",
    "_090455_",
    "_090456_",
    "_090457_",
    "_090458_",
    "_090459_",
    "_090460_",
    "_090461_",
    "_090462_",
    "_090463_",
    "_090531_",
    "_090532_",
    "_090533_",
    "_090535_",
    "_090536_",
    "_090537_",
    "_090538_",
    "_090540_",
    "_090541_",
    "_090542_",
    "_090543_",
    "_090544_",
    "_090545_",
    "_090546_",
    "_090547_",
    "_090548_",
    "_090549_",
    "_090550_",
    "_090551_",
    "_090552_",
    "_090553_",
    "_090554_",
    "_090555_",
    "_090556_",
    "_090557_",
    "_090558_",
    "_090559_",
    "_090560_",
    "_090561_",
    "_090562_",
    "_090563_",
    "_090564_",
    "_090565_",
    "_090566_",
    "_090567_",
    "_090568_",
    "_090569_",
    "_090570_",
    "_090571_",
    "_090572_",
    "_090573_",
    "_090574_",
    "_090575_",
    "_090576_",
    "_090577_",
    "_090578_",
    "_090579_",
    "_090580_",
    "_090581_",
    "_090582_",
    "_090583_",
    "_090584_",
    "_090585_",
    "_090586_",
    "_090587_",
    "_090588_",
    "_090589_",
    "_090590_",
    "_090591_",
    "_090592_",
    "_090593_",
    "_090594_",
    "_090595_",
    "_090596_",
    "_090597_",
    "_090598_",
    "_090599_",
    "_090601_",
    "_090602_",
    "_090603_",
    "_090604_",
    "_090605_",
    "_090606_",
    "_090607_",
    "_090608_",
    "_090609_",
    "_090610_",
    "_090611_",
    "_090612_",
    "_090613_",
    "_090614_",
    "_090615_",
    "_090616_",
    "_090617_",
    "_090618_",
    "_090619_",
    "_090620_",
    "_090621_",
    "_090622_",
    "_090623_",
    "_090624_",
    "_090625_",
    "_090626_",
    "_090627_",
    "_090628_",
    "_090629_",
    "_090630_",
    "_090631_",
    "_090632_",
    "_090633_",
    "_090634_",
    "_090635_",
    "_090636_",
    "_090637_",
    "_090638_",
    "_090639_",
    "_090640_",
    "_090641_",
    "_090642_",
    "_090643_",
    "_090644_",
    "_090645_",
    "_090646_",
    "_090647_",
    "_090648_",
    "_090649_",
    "_090650_",
    "_090651_",
    "_090652_",
    "_090653_",
    "_090654_",
    "_090655_",
    "_090656_",
    "_090657_",
    "_090658_",
    "_090659_",
    "_090660_",
    "_090661_",
    "_090662_",
    "_090663_",
    "_090664_",
    "_090665_",
    "_090666_",
    "_090667_",
    "_090668_",
    "_090669_",
    "_090670_",
    "_090671_",
    "_090672_",
    "_090673_",
    "_090674_",
    "_090675_",
    "_090676_",
    "_090677_",
    "_090678_",
    "_090679_",
    "_090680_",
    "_090681_",
    "_090682_",
    "_090683_",
    "_090684_",
    "_090685_",
    "_090686_",
    "_090687_",
    "_090688_",
    "_090689_",
    "_090690_",
    "_090691_",
    "_090692_",
    "_090693_",
    "_090694_",
    "_090695_",
    "_090696_",
    "_090697_",
    "_090698_",
    "_090699_",
    "_090700_",
    "_090701_",
    "_090702_",
    "_090703_",
    "_090704_",
    "_090705_",
    "_090706_",
    "_090707_",
    "_090708_",
    "_090709_",
    "_090710_",
    "_090711_",
    "_090712_",
    "_090713_",
    "_090714_",
    "_090715_",
    "_090716_",
    "_090717_",
    "_090718_",
    "_091362_",
    "_091715_",
    "_091762_",
    "_091763_",
    "_092107_",
    "_092108_",
    "_092109_",
    "_092110_",
    "_092111_",
    "_092112_",
    "_092113_",
    "_092114_",
    "_092115_",
    "_092116_",
    "_092225_",
    "_092229_",
    "_092594_",
    "_092596_",
    "_092597_",
    "_092600_",
    "_092601_",
    "_092602_",
    "_092603_",
    "_092604_",
    "_092605_",
    "_092606_",
    "_092607_",
    "_092608_",
    "_092609_",
    "_092610_",
    "_092611_",
    "_092612_",
    "_092613_",
    "_092614_",
    "_092615_",
    "_092616_",
    "_092617_",
    "_092618_",
    "_092619_",
    "_092620_",
    "_092621_",
    "_092622_",
    "_092623_",
    "_092624_",
    "_092625_",
    "_092626_",
    "_092627_",
    "_092628_",
    "_092629_",
    "_092630_",
    "_092631_",
    "_092632_",
    "_092633_",
    "_092634_",
    "_092635_",
    "_092636_",
    "_092637_",
    "_092638_",
    "_092639_",
    "_092640_",
    "_092728_",
    "_092894_",
    "_092895_",
    "_093085_",
    "_093365_",
    "_093366_",
    "_093719_",
    "_093720_",
    "_093721_",
    "_093722_",
    "_093723_",
    "_093724_",
    "_093725_",
    "_093726_",
    "_093727_",
    "_093728_",
    "_093729_",
    "_093730_",
    "_093731_",
    "_093732_",
    "_093733_",
    "_093734_",
    "_093735_",
    "_093736_",
    "_093737_",
    "_093738_",
    "_093739_",
    "_093740_",
    "_093741_",
    "_093742_",
    "_093743_",
    "_093744_",
    "_093745_",
    "_093746_",
    "_093747_",
    "_093748_",
    "_093749_",
    "_093750_",
    "_093862_",
    "_093864_",
    "_093870_",
    "_094205_",
    "_094206_",
    "_094207_",
    "_094208_",
    "_094209_",
    "_094210_",
    "_094211_",
    "_094212_",
    "_094213_",
    "_094214_",
    "_094215_",
    "_094216_",
    "_094217_",
    "_094218_",
    "_094220_",
    "_094221_",
    "_094222_",
    "_094223_",
    "_094224_",
    "_094225_",
    "_094226_",
    "_094242_",
    "_094243_",
    "_094244_",
    "_094245_",
    "_094246_",
    "_094247_",
    "_094254_",
    "_094255_",
    "_094256_",
    "_094257_",
    "_094258_",
    "_094370_",
    "_094830_",
    "_094831_",
    "_094832_",
    "fanout6601",
    "fanout6653",
    "fanout6823",
    "fanout6825",
    "rebuffer2116",
    "rebuffer2193",
    "rebuffer2194",
    "rebuffer2315",
    "rebuffer2385",
    "rebuffer2387",
    "rebuffer2563",
    "rebuffer2564",
    "rebuffer2650",
    "rebuffer2651",
    "rebuffer2822",
    "rebuffer2823",
    "rebuffer2824",
    "rebuffer2909",
    "rebuffer3085",
    "rebuffer3100",
    "rebuffer3101",
    "rebuffer3102",
    "rebuffer3103",
    "rebuffer3104",
    "rebuffer3105",
    "rebuffer3320",
    "rebuffer3321",
    "rebuffer3330",
    "rebuffer3345",
    "rebuffer3395",
    "rebuffer3408",
    "rebuffer3411",
    "rebuffer3415",
    "rebuffer3416",
    "rebuffer3421",
    "rebuffer3423",
    "rebuffer3426",
    "rebuffer3428",
    "rebuffer3431",
    "rebuffer3432",
    "rebuffer3440",
    "rebuffer3449",
    "rebuffer3455",
    "rebuffer4435",
    "rebuffer4444",
    "rebuffer4489",
    "rebuffer4492",
    "rebuffer5834",
    "rebuffer5885",
    "rebuffer5905",
    "rebuffer5914",
    "rebuffer5924",
    "rebuffer5970",
    "rebuffer7049",
    "rebuffer7061",
    "rebuffer7063",
    "rebuffer7067",
    "rebuffer7070",
    "rebuffer7071",
    "rebuffer7072",
    "rebuffer7073",
    "rebuffer7074",
    "rebuffer7077",
    "rebuffer7079",
    "rebuffer7421",
    "rebuffer7424",
    "rebuffer7425",
    "rebuffer7550",
    "rebuffer7551",
    "rebuffer7552",
    "rebuffer7553",
    "rebuffer7554",
    "rebuffer761",
    "rebuffer762",
    "rebuffer8193",
    "rebuffer8194",
    "rebuffer843",
    "rebuffer844",
    "rebuffer858",
    "u_dec.u_spectrum.state[2]$_SDFFE_PP0P__6378",
]
reason = "the ECO's new flops, each stitched into a scan chain of clk, and the gates that only the ECO's changed cones read"

# The patched RTL synthesizes to 52,113 cells against 51,872 for release
# 1.0, but its changed cones are built anew: 1,239 of their gates match no
# net of the routed layout and 909 routed gates go, so the ECO is estimated
# at those 1,239 gates and its 47 new flops, 1,286 cells in all. Released
# cells are held in every repair, so none of them may move.
[[goal]]
figure = "cells_added"
max = 2572

[[goal]]
figure = "cells_moved"
max = 0
