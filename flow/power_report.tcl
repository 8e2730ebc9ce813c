source flow/settings/libraries.tcl

# typical corner, as sign-off judges the drop
read_lef $platform_dir/asap7_tech_m7.lef
foreach vt $vt_flavours {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram7_2048x39} {
    read_lef $kit_dir/lef/$macro.lef
}

# the cells first, whose units the constraints are written in
foreach name {LVT RVT SLVT} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_AO_${name}_TT_nldm_211120.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${name}_TT_nldm_220122.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_OA_${name}_TT_nldm_211120.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_TT_nldm_211120.lib.gz
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${name}_TT_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_256x256 fakeram7_2048x39} {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
}
read_db build/flow/place.odb
read_sdc constraints/bss_top.func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# No workload activity exists before the testbench runs on the netlist, so
# every input toggles once in ten cycles and the timer carries it inward.
set_power_activity -input -activity 0.1
report_power

# the feed points that sign-off uses
set sources [open signoff/bss_top.sources.toml]
set text [read $sources]
close $sources
foreach {net volts} {VDD 0.7 VSS 0.0} {
    regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $text -> points
    set file build/flow/[string tolower $net].vsrc
    set out [open $file w]
    foreach {x y} [regexp -all -inline {[\d.]+} [regsub -all {"M7"} $points ""]] {
        puts $out "$x,$y,1,$volts"
    }
    close $out
    analyze_power_grid -net $net -vsrc $file -voltage_file build/flow/[string tolower $net]_voltage.csv
}
