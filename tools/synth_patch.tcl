# gatesyn tools/synth_patch.tcl SOURCE TOP OUT CELLS
# A metal-only ECO's gate-level patch: the patch module, built from the
# spare cells' masters alone, at the slow corner, for speed.
lassign $argv source top out cells
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz]
set_dont_use *
unset_dont_use $cells
read_rtl -top $top $source
synthesize -goal speed -period 300
report_cell_usage > [file rootname $out].cells.txt
write_netlist $out
