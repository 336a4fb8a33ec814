# Third timing ECO pass of the top, on the second pass's rerouted database
# after its threshold-voltage stage (ECO_IN = eco2_vt, ECO_OUT = eco3)
# The second pass (eco_top_refine.tcl) left, in signoff-top-a8 (layout of
# top-a-18): setup -24.8 ps at SS on 4 endpoints, all behind column 0's
# select fan-out (net29328: one BUFx16f for 87 loads, 82.6 ps of wire to
# the branch that feeds the AND4 gates at the row's south end); hold
# -24.0 ps at FF on 10 scan-shift endpoints in u_cfg.u_east_stage, whose
# capture clock comes through the second pass's trunk repeater 88 ps after
# the launch; and 5 / 0 / 6 pins at SS / TT / FF up to 323.4 ps against the
# 320 ps slew limit, on the AND5 gates of place21650 (a BUFx5 for 42 loads
# over 80 um). Clock-pin slew and port-register skew met (signoff-top-a8).
# This pass therefore edits no clock net: it repairs slew, setup and hold
# on the extracted wires of that layout, on which this session's timing
# equals signoff's (-24.80 ps, -23.95 ps and TNS -61.56 ps, probe-s16),
# and reroutes only the nets that an edit reached, as the other passes do.
# The second pass's clock edits moved launch and capture clocks on 820
# rerouted nets, and its setup fell from +17.9 ps on the estimate to
# -42.4 ps after the reroute (eco2_vt_summary.txt of top-a-18); without
# clock edits, the estimate errs only on the data nets that this pass edits.
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
source $::env(FLOW_DIR)/scripts/eco_route_run.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "eco2_vt"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco3"}]
if {$level ne "mld_top" || $eco_in ne "eco2_vt"} {
    error "eco_top_last.tcl is the top's third ECO pass, on eco2_vt"
}
read_db $out/$eco_in.odb
set block [ord::get_db_block]
remove_fillers
record_and_lock $block

read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
source $platform/setRC.tcl
set_dont_use $dont_use

# Wire RC of the estimate for the nets that the repairs edit: the
# platform's signal figures scaled by 1.21, the ratio of extracted to
# estimated wire capacitance on the nets of the worst setup paths
# (probe-s14), as in the second pass; clock nets on M5, as in the tree
# stage (no clock net is edited here).
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} $rc_text -> wire_r wire_c]} {
    error "ECO: no set_wire_rc -signal line in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * 1.21}] -capacitance [expr {$wire_c * 1.21}]
set_wire_rc -clock -layer M5

# Parasitics of the routed wires, extracted in a session of its own (in an
# ECO session extract_parasitics dropped the router's patches, eco_top.tcl)
set ::env(EXTRACT_IN) $out/$eco_in.odb
set ::env(EXTRACT_OUT) $out/${eco_out}_before.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
source $::env(FLOW_DIR)/scripts/grt_capacity.tcl
global_route_capacity
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $out/${eco_out}_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# The edited nets' estimate, the rest as extracted; a round's figures
proc eco_round_figures {tag} {
    global block out eco_out
    lassign [time_edited_on_estimate $block $out/${eco_out}_before.spef $out/${eco_out}_scratch.spef] edited extracted
    puts [format "ECO %s: %d edited nets (%d of them extracted before), setup %.1f ps, hold %.1f ps" $tag \
        $edited $extracted [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
proc unlock_resized {} {
    global existing names_before
    foreach inst $existing {
        if {[dict get $names_before [$inst getName]] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
}

if {$::env(ECO_REPAIR)} {
    # Slew and capacitance with 20% margins, as in the other passes.
    repair_design -slew_margin 20 -cap_margin 20
    eco_round_figures "after slew repair"
    # Setup with ECO_SETUP_MARGIN above zero, hold 5 ps above zero (the
    # second pass's margin, where its hold misses came from the clock that
    # it rerouted). Legalization of the new and resized cells took 6.9 ps
    # of setup on the estimate (+20.1 to +13.2 ps, probe-s16), so a second
    # round repairs on the legalized placement: +19.5 ps after it, with 103
    # nets to reroute. A margin of 30 ps read +19.8 ps after two rounds, with
    # 135 nets (probe-s16), so the make default stays at 20.
    foreach round {1 2} {
        repair_timing -setup -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
        repair_timing -hold -hold_margin 5 -max_buffer_percent 10
        unlock_resized
        legalize
        eco_round_figures "round $round"
    }
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach {kind corner} {min fast max slow} {
        report_checks -path_delay $kind -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {cap slew input_pin fanout} -digits 1 > $reports/${eco_out}_estimate_$kind.txt
    }
}
foreach inst $existing {
    $inst setPlacementStatus PLACED
}

set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name]} {
        incr added
        continue
    }
    set before [dict get $names_before $name]
    set now [[$inst getMaster] getName]
    if {$before ne $now} {
        if {[vt_family $before] eq [vt_family $now]} {
            incr swapped
        } else {
            incr resized
        }
    }
    if {[dict get $places_before $name] ne [$inst getLocation]} {
        incr moved
    }
}
set touched [edited_nets $block 1]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_out}_congestion.rpt
set summary [format "ECO: %d cells added, %d resized, %d threshold-voltage swaps, %d moved, %d nets touched" \
    $added $resized $swapped $moved [dict size $touched]]
puts $summary

# Only the touched nets lose their wires; the router's incremental mode
# routes them among the others, in a session of its own that also places
# the fillers and writes the pass's database (eco_route_run.tcl).
file delete $out/${eco_out}_before.spef
lassign [route_eco_nets $touched] markers pins
append summary [format ", %d untouched nets rerouted after DRT-1231, %d markers after the router" \
    [llength $pins] $markers]
puts $summary

set channel [open $reports/${eco_out}_summary.txt w]
puts $channel $summary
close $channel
