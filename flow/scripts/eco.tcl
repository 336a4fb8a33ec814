# Timing ECO on the routed database, then fill
# Hold buffers and resized cells are placed around the locked design.
source $::env(FLOW_DIR)/scripts/kit.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/route.odb
set block [ord::get_db_block]
if {$level eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}
source $platform/setRC.tcl
set_dont_use $dont_use

# Parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_before.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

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

# With ECO_REPAIR = 0 the stage only fills. A full reroute of the top takes
# longer than a working session, so its first pass was taken to GDS so.
set hold_margin [dict get $hold_margins eco]
global_route -start_incremental
if {$::env(ECO_REPAIR)} {
    # Slew and capacitance on the extracted wires first (signoff-port-b1
    # failed on five pins just over the slew limit after routing).
    repair_design -slew_margin 10 -cap_margin 10
    # Every signal wire is routed again after the repair, so the wires that
    # signoff extracts differ from those the repair saw. The top's setup
    # repair reached +0.1 ps on the first route (run top-a-s7d) and now aims
    # 10 ps above zero to keep room for that change; the partitions, signed
    # off without it, keep no margin.
    if {$level eq "mld_top"} {
        repair_timing -setup -skip_last_gasp -setup_margin 10
    } else {
        repair_timing -setup -skip_last_gasp
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

    # A cell resized in place keeps its lock, and the legalizer leaves a
    # locked cell where it is. At the top 49 upsized cells then overlapped
    # their neighbours, the router left 6 M1 markers on them and the fill
    # check failed (run top-a-s8), so the top's resized cells are unlocked
    # first. The partitions' ECOs had no overlap and stay as signed off.
    if {$level eq "mld_top"} {
        foreach inst $existing {
            if {[dict get $names_before [$inst getName]] ne [[$inst getMaster] getName]} {
                $inst setPlacementStatus PLACED
            }
        }
    }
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
    detailed_route -output_drc $reports/eco_drc.rpt -output_maze $out/logs/eco_maze.log \
        -droute_end_iter 64 -or_seed 1 -verbose 1
}
file delete $out/eco_before.spef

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

set channel [open $reports/eco_summary.txt w]
puts $channel $summary
close $channel
write_db $out/eco.odb
