# Global route, then repair against its parasitics
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/cts.odb
if {$::env(LEVEL) eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}
source $platform/setRC.tcl
set_dont_use $dont_use

# Layers
# M1 carries only the cells' pins. The clock stays on its own layers, whose
# resistance the tree was built for.
set_routing_layers -signal $routing_layers -clock $clock_layers
set grt_options {}
if {$::env(LEVEL) eq "mld_top"} {
    # Timing-critical nets keep their routes first when congestion is
    # removed, since the crossbar chains lost about 300 ps from the tree
    # stage to global route.
    set grt_options {-critical_nets_percentage 10}
}
source $::env(FLOW_DIR)/scripts/grt_capacity.tcl
global_route_capacity
global_route {*}$grt_options -congestion_report_file $reports/grt_congestion.rpt -verbose

# Port budgets against the built tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
    error "Global route: the constraints do not read cleanly: $line"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Slew and capacitance, then setup and hold
# Each repair changes cells, so the routes of the changed nets are redone
# incrementally before parasitics are estimated again.
set hold_margin [dict get $hold_margins grt]
# The margins leave room for the detailed route's longer wires: without
# them, five pins of partition B came out 0.8% over the slew limit at FF
# after routing (run signoff-port-b1).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
legalize
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
if {![info exists grt_reroute_after_timing_repair]} {
    set grt_reroute_after_timing_repair 0
}
if {$grt_reroute_after_timing_repair} {
    # On global-route parasitics every hold buffer reroutes its nets at once,
    # and 2,685 hold endpoints of the top had not been repaired after 20
    # minutes (run top-a-s7c). The route's parasitics are therefore frozen in
    # a SPEF for the repair, and new nets are estimated from placement.
    estimate_parasitics -global_routing -spef_file $out/grt.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $out/grt_$corner.spef
    }
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    legalize
    file delete $out/grt_slow.spef $out/grt_fast.spef
    global_route {*}$grt_options -allow_congestion -congestion_report_file $reports/grt_congestion_timing.rpt
    # The full route moves the crossbar chains' links that the repair had
    # timed (B: +0.037 ps before it, -136.3 ps after, run top-b-13). A second
    # round of slew and setup repair on that route, in the incremental mode,
    # changes few nets, so ending the mode keeps what it wins (B: -103.1 ps
    # to -12.9 ps, probe-s12, runs/pass_9.rst). Hold is left to the first
    # round and the ECO stage, as in the probe.
    estimate_parasitics -global_routing
    report_wns
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -skip_last_gasp
    legalize
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_second.rpt
} else {
    global_route -start_incremental
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    legalize
    # At the top, 3,800 hold buffers left the incremental route congested
    # (GRT-0116), so the overflow is reported and handed to detailed routing.
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_timing.rpt
}
check_placement -verbose

# Reports, worst of both corners
estimate_parasitics -global_routing
report_tns > $reports/grt_timing.txt
report_wns >> $reports/grt_timing.txt
report_worst_slack -max >> $reports/grt_timing.txt
report_worst_slack -min >> $reports/grt_timing.txt
report_tns
report_wns
report_worst_slack -min
report_clock_skew -setup > $reports/grt_clock.txt
report_clock_skew -hold >> $reports/grt_clock.txt
report_clock_latency >> $reports/grt_clock.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt

write_db $out/grt.odb
