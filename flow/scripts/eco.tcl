# Timing ECO of the partition on the routed database, then fill
# Hold buffers and resized cells are placed around the locked design. The
# top runs eco_top.tcl, which reroutes only the nets that it touched.
source $::env(FLOW_DIR)/scripts/kit.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
# The first pass starts from the route, the second from the first pass's
# database after its threshold-voltage stage (ECO_IN and ECO_OUT name them).
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
read_db $out/$eco_in.odb
set block [ord::get_db_block]
# Fill of an earlier pass comes out, so that new cells find room; it goes
# in again at the end.
remove_fillers
if {$level ne "mld_port"} {
    error "eco.tcl runs at mld_port only; the top runs eco_top.tcl"
}
read_flow_liberty
source $platform/setRC.tcl
set_dont_use $dont_use

# Parasitics of the routed wires, extracted in a session of its own
# In this session extract_parasitics dropped the router's patches from every
# wire, and a stage that changed nothing wrote the wires back without them:
# signoff-top-b1 (fill only) counted 11,392 corner-spacing and 48 other
# routing markers and 256 M8 area markers where the route had 0.
set ::env(EXTRACT_IN) $out/$eco_in.odb
set ::env(EXTRACT_OUT) $out/${eco_out}_before.spef
exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
    $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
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

# Global route follows every change from here on, so that new and moved
# cells' nets get guides for the detailed route.
source $::env(FLOW_DIR)/scripts/grt_capacity.tcl
global_route_capacity
global_route -start_incremental

# Repair with every existing cell locked
set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend existing $inst
    }
}
set names_before [dict create]
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
}

# With ECO_REPAIR = 0 the stage only fills.
set hold_margin [dict get $hold_margins eco]
if {$::env(ECO_REPAIR)} {
    # Slew and capacitance on the extracted wires first (signoff-port-b1
    # failed on five pins just over the slew limit after routing).
    repair_design -slew_margin 10 -cap_margin 10
    # Every signal wire is routed again after the repair, so the wires that
    # signoff extracts differ from those the repair saw. The partitions,
    # signed off without one, keep no setup margin for that (the top's
    # margins are in eco_top.tcl).
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

    # A cell resized in place keeps its lock, and the legalizer leaves a
    # locked cell where it is. At the top 49 upsized cells then overlapped
    # their neighbours (run top-a-s8), so the top unlocks them first; the
    # partitions' ECOs had no overlap and stay as signed off.
    legalize
}
foreach inst $existing {
    $inst setPlacementStatus PLACED
}

# Nets of new and resized cells
set touched [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name]} {
        incr added
    } elseif {[dict get $names_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
global_route -end_incremental
set summary [format "ECO: %d cells added, %d resized, %d nets touched" $added $resized [dict size $touched]]
puts $summary

# Detailed route again, only if anything changed
# Rerouting only the touched nets stopped the partition's router with a
# broken net elsewhere (checkConnectivity, on a port net that no edit
# reached), and at the top it left over three million markers in its first
# pass (run top-a-s7d), so every signal wire is removed and the block is
# routed again along the guides of global route.
if {[dict size $touched]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_routing_layers -signal $routing_layers -clock $clock_layers
    detailed_route -output_drc $reports/${eco_out}_drc.rpt -output_maze $out/logs/${eco_out}_maze.log \
        -droute_end_iter 64 -or_seed 1 -verbose 1
}
file delete $out/${eco_out}_before.spef

# Fill, with every supply pin connected
# Decap cells have shapes that can come too close to routed wires, so only
# the plain fillers, which carry the rails alone, go in after routing.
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
