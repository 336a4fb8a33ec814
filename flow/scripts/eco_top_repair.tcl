# Fourth timing ECO pass of the top, on the third pass's rerouted database
# after its threshold-voltage stage (ECO_IN = eco3_vt, ECO_OUT = eco4)
# The steps are those of the third pass (eco_top_last.tcl, which keeps its
# own copy so that its stage keeps its digest): no clock edit, slew, setup
# and hold repaired on the extracted wires, two rounds around legalization,
# only touched nets rerouted. What differs is the wire RC with which the
# repairs estimate the nets that they edit, ECO_WIRE_SCALE times the
# platform's signal figures (Makefile default 1.51 in place of 1.21).
# The third pass (top-a-19) repaired setup to +19.5 ps on the estimate and
# read -31.5 ps after its reroute (-15.6 ps after its threshold-voltage
# stage). On its 44 new nets (probe-s16), the two-pin nets were estimated
# within a picosecond, but the 11 nets of 12 to 51 loads, which run along
# one or two rows over 30 to 70 um in column 0's stage, routed with 525.8 ps
# of worst wire delay in all against 352.6 ps estimated at 1.21 (wire31504:
# 91.9 against 55.8 ps, load slew 313.4 against 189.4 ps). At 1.51 the
# estimate of those 11 nets reads 561.1 ps, and of all 44 nets 688.4 ps
# against 714.8 ps extracted; at 1.82, 909.5 ps.
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/scripts/eco_nets.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "eco3_vt"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco4"}]
if {$level ne "mld_top" || $eco_in ne "eco3_vt"} {
    error "eco_top_repair.tcl is the top's fourth ECO pass, on eco3_vt"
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
# platform's signal figures scaled by ECO_WIRE_SCALE (above); clock nets on
# M5, as in the tree stage (no clock net is edited here).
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
    # Slew and capacitance with 20% margins, as in the other passes.
    repair_design -slew_margin 20 -cap_margin 20
    eco_round_figures "after slew repair"
    # Setup with ECO_SETUP_MARGIN above zero and hold 5 ps above zero, in
    # two rounds around legalization, as in the third pass (whose hold met
    # after its reroute, +5.1 ps).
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
# routes them among the others. The router can stop with DRT-1231 (a pin
# without access point) on a net that no edit reached, as the third pass
# did in top-a-21 (eco_top_last.tcl, whose handling this is). The wires of
# such a net are destroyed as well and the router runs again, up to five
# times; the same pin twice, or any other error, stops the stage.
# DRT-1231 names the pin only in its message, so each run's output is
# kept (tee) and read back.
proc unreachable_pin_net {block text} {
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "ECO: detailed_route stopped with DRT-1231 but its message was not found"
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: no instance for the pin $pin of DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on the pin $pin of DRT-1231"
    }
    return [list $pin [$iterm getNet]]
}
if {[dict size $touched]} {
    set_routing_layers -signal $routing_layers -clock $clock_layers
    set pins_retried {}
    for {set try 1} {1} {incr try} {
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set route_out $reports/${eco_out}_route_$try.txt
        if {![catch {tee -file $route_out {detailed_route -output_drc $reports/${eco_out}_drc.rpt \
            -output_maze $out/logs/${eco_out}_maze.log -droute_end_iter 64 -or_seed 1 -verbose 1}} message]} {
            break
        }
        if {$message ne "DRT-1231" || $try == 6} {
            error "ECO: detailed_route run $try stopped: $message"
        }
        set channel [open $route_out]
        set text [read $channel]
        close $channel
        lassign [unreachable_pin_net $block $text] pin net
        if {$pin in $pins_retried} {
            error "ECO: DRT-1231 again on $pin after its net's wires were destroyed"
        }
        lappend pins_retried $pin
        puts "ECO: route run $try stopped on DRT-1231 at $pin; destroying the wires of [$net getName] too"
        dict set touched [$net getName] $net
    }
    set summary "$summary, [llength $pins_retried] untouched nets rerouted after DRT-1231"
}
file delete $out/${eco_out}_before.spef

# Fill, the plain fillers only (decap shapes can come too close to wires)
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set channel [open $reports/${eco_out}_summary.txt w]
puts $channel $summary
close $channel
write_db $out/$eco_out.odb
