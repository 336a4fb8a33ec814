# Extraction, final timing at both corners and the hand-off files
source $::env(FLOW_DIR)/scripts/kit.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/eco_vt.odb
set block [ord::get_db_block]

if {$level eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}

# Outputs of the layout, written before extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
set physical_only [get_lib_cells -quiet {FILLER*_ASAP7_* TAPCELL_ASAP7_* DECAP*_ASAP7_*}]
write_verilog -remove_cells $physical_only $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# Timing at both corners with the extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/final.sdc

report_tns > $reports/final_timing.txt
report_wns >> $reports/final_timing.txt
report_worst_slack -max >> $reports/final_timing.txt
report_worst_slack -min >> $reports/final_timing.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1 > $reports/final_setup_paths_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1 > $reports/final_hold_paths_$corner.txt
}
report_clock_skew -setup > $reports/final_clock.txt
report_clock_skew -hold >> $reports/final_clock.txt
report_clock_latency >> $reports/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
