# Fifth ECO pass of the top, on the fourth pass's rerouted database after
# its threshold-voltage stage (ECO_IN = eco4_vt, ECO_OUT = eco5): clock
# nets whose far loads switch too slowly get a repeater, then the repairs
# and the reroute of the fourth pass (eco_top_repair.tcl, whose steps are
# copied here so that its stage keeps its digest).
# signoff-top-a11 (layout top-a-21) found two faults on the clock nets that
# the second pass left: the slew limit of 320 ps (the kit's Liberty,
# max_transition of every input pin) broken at four loads of net23916, the
# net of max_length23917 (BUFx16f), whose 12 loads stand over 194 um, worst
# eco2_clksplit_5/A at 384.7 ps; and the port registers of output 0
# (u_xbar.g_output[0].port_valid_q_reg and port_kill_q_reg) clocked 56.0 ps
# after the mean of the 1,537 port registers at FF, against 50 ps, through
# clkbuf_leaf_49_core_clk_regs, whose input pin stands 171 um from its
# driver wire23915 at the end of net23914 (304 ps of slew at SS).
# Rule of the edit: on every clock net driven by a cell, the loads whose
# slew at SS on the extracted wires is over 80% of the limit (256 ps) move
# to a new buffer of the driver's own cell, placed at their centre, whose
# input joins the net. A probe on the final database of top-a-21 with
# signoff-top-a11's parasitics (edited nets estimated) found three such
# nets: net23916 (4 loads), net23914 (2, with clkbuf_leaf_49) and net23920
# (6, up to 263 ps); after the edit the worst slew on those nets' loads was
# 148 ps, output 0's port registers were clocked 59 ps earlier at SS, and
# setup and hold read +2.2 ps and -5.2 ps before repair. A buffer at the
# load nearest the driver instead read -10.6 ps of setup.
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/scripts/eco_nets.tcl
source $::env(FLOW_DIR)/scripts/eco_route_run.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "eco4_vt"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco5"}]
if {$level ne "mld_top" || $eco_in ne "eco4_vt"} {
    error "eco_top_clock.tcl is the top's fifth ECO pass, on eco4_vt"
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

# Clock-net repeaters (rule above)
set slew_limit 320.0
set repeat_above [expr {0.8 * $slew_limit}]
proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc worst_slew_ps {pin} {
    set worst 0.0
    foreach rf {rise fall} {
        set slew [get_property $pin slew_max_$rf]
        if {![string is double -strict $slew]} {
            error "ECO clock: no slew at [get_property $pin full_name] ($slew)"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set cell [[$iterm getInst] getBBox]
        lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
        lappend ys [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set edits {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[worst_slew_ps [pin_of $iterm]] > $repeat_above} {
            lappend slow $iterm
        }
    }
    if {[llength $slow] == 0} continue
    if {$driver eq "" || [llength [$net getBTerms]]} {
        error "ECO clock: net [$net getName] has slow loads but no cell drives it alone"
    }
    lappend edits [list $net $driver $slow]
}
set repeaters 0
foreach edit $edits {
    lassign $edit net driver slow
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set worst [tcl::mathfunc::max {*}[lmap iterm $slow {worst_slew_ps [pin_of $iterm]}]]
    set repeater [odb::dbInst_create $block $master ${eco_out}_clkrepeat_$repeaters]
    set repeater_net [odb::dbNet_create $block clknet_${eco_out}_clkrepeat_$repeaters]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeater_net
    foreach iterm $slow {
        $iterm disconnect
        $iterm connect $repeater_net
    }
    set centre [centre_of $slow]
    $repeater setPlacementStatus PLACED
    $repeater setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
        [expr {[lindex $centre 1] - [$master getHeight] / 2}]
    puts [format "ECO clock: net %s (%s, %s), %d loads up to %.1f ps at SS, get %s at (%.1f, %.1f) um: %s" \
        [$net getName] [$driver_inst getName] [$master getName] [llength $slow] $worst [$repeater getName] \
        [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}] \
        [join [lmap iterm $slow {[$iterm getInst] getName}] " "]]
    incr repeaters
}
puts "ECO clock: $repeaters clock-net repeaters"
legalize
eco_round_figures "after the clock edit"
foreach {kind corner} {min fast max slow} {
    report_checks -path_delay $kind -corner $corner -group_path_count 5 -format full_clock_expanded \
        -fields {cap slew input_pin fanout} -digits 1 > $reports/${eco_out}_clock_$kind.txt
}

if {$::env(ECO_REPAIR)} {
    # Slew and capacitance with 20% margins, as in the other passes.
    repair_design -slew_margin 20 -cap_margin 20
    eco_round_figures "after slew repair"
    # Setup with ECO_SETUP_MARGIN above zero and hold 5 ps above zero, in
    # two rounds around legalization, as in the third and fourth passes.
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
