# Last timing misses of the routed block, fixed by threshold voltage alone
# The kit's cells of the three threshold voltages share their footprint and
# pins, so a swap leaves every routed wire where it is and no route follows.
# The full reroute of the ECO stage cost the top about 110 ps of setup slack
# (run top-a-s9), which this stage takes back as far as it can.
# Extraction drops the router's patches from the database in memory, so
# the swaps are chosen in one session and applied to the routed database,
# as read, in a second one (ECO_VT_APPLY=1).
source $::env(FLOW_DIR)/scripts/kit.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
# The stage follows each ECO pass: VT_IN and VT_OUT name its databases.
set vt_in [expr {[info exists ::env(VT_IN)] ? $::env(VT_IN) : "eco"}]
set vt_out [expr {[info exists ::env(VT_OUT)] ? $::env(VT_OUT) : "eco_vt"}]
read_db $out/$vt_in.odb
set block [ord::get_db_block]

# Second session: the chosen swaps onto the routed database
if {[info exists ::env(ECO_VT_APPLY)]} {
    set channel [open $out/${vt_out}_swaps.txt]
    set swaps [split [string trim [read $channel]] "\n"]
    close $channel
    foreach line $swaps {
        if {$line eq ""} continue
        lassign $line name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "ECO by threshold voltage: $name is not a $old in the routed database"
        }
        $inst swapMaster [[ord::get_db] findMaster $new]
    }
    puts "ECO by threshold voltage: [llength $swaps] swaps applied"
    write_db $out/$vt_out.odb
    file delete $out/${vt_out}_swaps.txt
    exit
}

if {$level eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}
source $platform/setRC.tcl
set_dont_use $dont_use

# Parasitics of the rerouted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${vt_out}_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/${vt_out}_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Setup: faster threshold voltage only
# The resizer's cell swaps call the global router back, which needs its
# incremental mode open.
source $::env(FLOW_DIR)/scripts/grt_capacity.tcl
global_route_capacity
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 5 -skip_last_gasp

# Hold: a slower threshold voltage on the data path
# The resizer mends hold only with buffers, which would need a route. Each
# cell of a missing path, from the endpoint back, takes the next slower
# threshold voltage where that helps the endpoint and leaves setup as it was.
proc slower_master {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem vt]} {
        return NULL
    }
    set next [dict get {SL L L R} $vt]
    return [[ord::get_db] findMaster $stem$next]
}

# The paths are read before any swap, since a swap invalidates them.
set candidates {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set cells {}
    foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
            lappend cells [get_full_name $cell]
        }
    }
    lappend candidates [get_full_name [get_property $path_end endpoint]] $cells
}

set hold_swaps 0
foreach {endpoint_name cells} $candidates {
    set endpoint [get_pins -quiet $endpoint_name]
    if {![llength $endpoint]} {
        set endpoint [get_ports $endpoint_name]
    }
    foreach cell $cells {
        if {[get_property $endpoint slack_min] >= 0} break
        set inst [$block findInst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower eq "NULL"} continue
        set hold_slack [get_property $endpoint slack_min]
        set setup_worst [sta::worst_slack_cmd max]
        $inst swapMaster $slower
        if {[get_property $endpoint slack_min] > $hold_slack && [sta::worst_slack_cmd max] >= min($setup_worst, 0)} {
            incr hold_swaps
        } else {
            $inst swapMaster $master
        }
    }
}
global_route -end_incremental

set swapped 0
set channel [open $out/${vt_out}_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "ECO by threshold voltage: [$inst getName] is a new cell"
    }
    set old [dict get $masters_before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_(SL|L|R)$} $old {}] ne [regsub {_(SL|L|R)$} $new {}]} {
        error "ECO by threshold voltage: $name changed from $old to $new"
    }
    puts $channel [list $name $old $new]
    incr swapped
}
close $channel
set summary [format "ECO by threshold voltage: %d cells swapped (%d for hold), setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    $swapped $hold_swaps [sta::time_sta_ui $setup_before] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui $hold_before] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary
set channel [open $reports/${vt_out}_summary.txt w]
puts $channel $summary
close $channel
file delete $out/${vt_out}_before.spef
