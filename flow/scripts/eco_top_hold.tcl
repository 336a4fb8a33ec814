# Sixth ECO pass of the top: hold repair on the fifth pass's rerouted wires
# (ECO_IN = eco5_vt, ECO_OUT = eco6), then the reroute of the touched nets
# in a session of its own. The fifth pass repaired hold on an estimate of
# the clock nets that it had edited, and routed they gave one scan-shift
# path 6.4 ps short at FF.
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
source $::env(FLOW_DIR)/scripts/eco_route_run.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "eco5_vt"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco6"}]
if {$level ne "mld_top" || $eco_in ne "eco5_vt"} {
    error "eco_top_hold.tcl is the top's sixth ECO pass, on eco5_vt"
}
set wire_scale $::env(ECO_WIRE_SCALE)
read_db $out/$eco_in.odb
set block [ord::get_db_block]
remove_fillers
record_and_lock $block

read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
source $platform/setRC.tcl
set_dont_use $dont_use

# Wire RC of the estimate for the nets that the repairs edit: the
# platform's signal figures scaled by ECO_WIRE_SCALE, as in the fourth pass;
# clock nets on M5, as in the tree stage.
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} $rc_text -> wire_r wire_c]} {
    error "ECO: no set_wire_rc -signal line in $platform/setRC.tcl"
}
set_wire_rc -signal -resistance [expr {$wire_r * $wire_scale}] -capacitance [expr {$wire_c * $wire_scale}]
puts "ECO: signal wire RC of the estimate scaled by $wire_scale"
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
    # Hold only, 5 ps above zero: no clock net is edited here, so every
    # clock arrival is that of the extracted wires.
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    unlock_resized
    legalize
    eco_round_figures "after hold repair"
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
