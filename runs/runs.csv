run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
01,place,30.7,0.0,,0,,36312,01_first_placement.rst
02,place,30.7,0.0,,,,,02_reset_bounds.rst
03,place,28.0,0.0,,,,,03_grid_drop.rst
04,place,29.6,0.0,,0,,36112,04_scan_enable_tree.rst
05,route,23.1,0.0,6.4,0,0,36806,05_clock_tree_and_route.rst
06,route,20.2,0.0,7.9,0,0,36870,06_grid_rails.rst
07,signoff,34.6,0.0,8.1,0,232,,07_first_signoff.rst
08,signoff,34.3,0.0,4.5,0,214,36534,07_first_signoff.rst
09,signoff,34.3,0.0,4.5,0,249,36534,09_whole_signoff.rst
10,route,31.6,0.0,7.3,0,0,36628,10_rail_via_end_caps.rst
11,signoff,33.1,0.0,7.9,0,0,36292,11_half_utilization_outline.rst
12,function,,,,,,,12_decoder_mutants.rst
13,route,28.8,0.0,9.3,0,,36345,13_chain_ends_and_eco.rst
14,power,,,,,,,14_power.rst
15,signoff,28.8,0.0,9.3,0,0,36345,15_clean_signoff.rst
16,signoff,32.6,0.0,9.2,0,0,36273,16_release_density.rst
17,signoff,32.6,0.0,9.2,0,0,36273,17_release_1_0_1.rst
18,eco,19.5,0.0,10.2,0,,,18_eco1_layout.rst
19,signoff,,,,0,0,,19_eco1_trial_signoff.rst
20,signoff,35.7,0.0,9.8,0,0,,20_release_1_1.rst
21,base,32.2,0.0,10.4,0,,,21_folded_base.rst
22,route,30.0,0.0,10.3,0,0,36349,22_memory_clock_branches.rst
23,power,38.8,0.0,9.1,0,,,23_clock_gates.rst
24,signoff,45.3,0.0,8.9,0,0,,24_release_trial.rst
25,signoff,37.1,0.0,10.9,0,0,,25_release_candidate.rst
26,signoff,37.1,0.0,10.9,0,0,,26_release_2_0.rst
27,signoff,36.5,0.0,8.9,0,0,,27_release_2_0_1.rst
28,trial,32.4,0.0,9.1,,,,28_sizing_trial.rst
29,signoff,32.1,0.0,9.3,0,0,,29_spare_base_trial.rst
30,eco,26.9,0.0,10.0,0,0,,30_eco2_metal_trials.rst
31,signoff,34.7,0.0,9.9,0,0,,31_eco2_trial_signoff.rst
32,signoff,34.7,0.0,9.9,0,0,,32_release_2_1.rst
33,trial,29.5,0.0,9.6,0,,,33_memory_clock_levels_trial.rst
34,baseline,-78.5,-16118.8,,,,,34_baseline_833ps.rst
35,route,25.1,0.0,8.2,0,,,35_slvt_and_memory_levels.rst
36,signoff,33.0,0.0,8.1,0,0,9223,36_release_3_0_first.rst
37,signoff,33.0,0.0,8.1,0,0,9223,37_release_3_0.rst
38,route,30.7,0.0,7.9,0,0,,38_memory_checks_and_levels.rst
39,signoff,35.6,0.0,7.7,0,0,9227,39_release_3_0.rst
