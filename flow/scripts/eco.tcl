# Timing ECO on the routed database, then fill
# Hold buffers and resized cells are placed around the locked design.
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
if {$level eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}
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

# Clock leaves on the routed wires (top)
# signoff-top-a2 found two faults of the top's tree that only the routed
# wires show. The registers of the error outputs and the LD resets (232
# port registers) came at 418 to 424 ps at SS against a mean of 502 ps for
# all 1,537 port registers, which the clocks check holds to 50 ps; and
# apb_clk reached its registers with 225 ps of slew at TT, because the
# legalizer had put the tree's leaf buffers 75 um away from their registers.
# Each fault is mended here, on the extracted parasitics: early port
# register leaves get delay buffers in front of their driver, and a clock
# buffer far from its loads moves to their centre.
# They are timing repairs, so ECO_REPAIR = 0 (fill only) skips them too.
if {$level eq "mld_top" && $::env(ECO_REPAIR)} {
    set ::clock_tree_built 1

    # Registers on port paths: from each output back, and from each input
    # forward, through cells of one input (buffers and inverters) only
    proc single_input {inst} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
    proc output_of {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return [$iterm getNet]
            }
        }
        return NULL
    }
    proc port_registers {block clock_ports} {
        set registers [dict create]
        foreach bterm [$block getBTerms] {
            if {[$bterm getName] in $clock_ports || [$bterm getSigType] ne "SIGNAL"} continue
            set net [$bterm getNet]
            if {$net eq "NULL"} continue
            if {[$bterm getIoType] eq "OUTPUT"} {
                for {set depth 0} {$depth < 20} {incr depth} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} break
                    set inst [$driver getInst]
                    if {[[$inst getMaster] isSequential]} {
                        dict set registers [$inst getName] $inst
                        break
                    }
                    set input [single_input $inst]
                    if {$input eq "NULL"} break
                    set net [$input getNet]
                }
            } else {
                set nets [list $net]
                for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
                    set next {}
                    foreach net $nets {
                        foreach iterm [$net getITerms] {
                            if {![$iterm isInputSignal]} continue
                            set inst [$iterm getInst]
                            if {[[$inst getMaster] isSequential]} {
                                if {[[$iterm getMTerm] getName] ni {CLK SE}} {
                                    dict set registers [$inst getName] $inst
                                }
                            } elseif {[single_input $inst] ne "NULL" && [output_of $inst] ne "NULL"} {
                                lappend next [output_of $inst]
                            }
                        }
                    }
                    set nets $next
                }
            }
        }
        return [dict values $registers]
    }
    proc clock_at {iterm corner} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times core_clk $corner]} {
            return ""
        }
        return [sta::time_sta_ui [dict get $times core_clk $corner]]
    }
    # Port registers of core_clk by leaf net, with their arrivals at a corner
    proc port_leaves {registers corner} {
        sta::worst_slack_cmd max
        set leaves [dict create]
        foreach inst $registers {
            set clock [$inst findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set arrival [clock_at $clock $corner]
            if {$arrival eq ""} continue
            dict lappend leaves [[$clock getNet] getName] $arrival
        }
        return $leaves
    }
    proc eco_clock_buffer {block master name feed x y} {
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block clknet_$name]
        $net setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        return $inst
    }
    proc mean_of {values} {
        return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }

    set registers [port_registers $block {core_clk apb_clk}]
    # The leaves that hold most port registers set the target; an early leaf
    # is brought to within half a delay buffer of it at SS and at FF.
    set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set targets [dict create]
    foreach corner {slow fast} {
        set leaves [port_leaves $registers $corner]
        set all {}
        dict for {net arrivals} $leaves {
            lappend all {*}$arrivals
        }
        set mean [mean_of $all]
        set on_time {}
        dict for {net arrivals} $leaves {
            if {[mean_of $arrivals] >= $mean - 25.0} {
                lappend on_time {*}$arrivals
            }
        }
        dict set targets $corner [mean_of $on_time]
        puts [format "ECO clock: %d port registers of core_clk on %d leaves, mean %.1f ps at %s, %.1f ps without the early leaves, %.1f to %.1f ps" \
            [llength $all] [dict size $leaves] $mean $corner [dict get $targets $corner] \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    }
    # Each leaf's shortfall is read once, before any edit, and the number of
    # delay buffers comes from one buffer's delay at a routed load: 16.4 to
    # 18.5 ps at SS and 9.5 to 10.9 ps at FF for BUFx12f in a chain (final
    # stage of top-a-15). Reading the arrival again after each edit does not
    # serve: the first buffer takes the leaf driver's place on the feed net,
    # whose extraction then no longer matches its pins, and the session times
    # that net without its wire (the leaf read 79 ps earlier, not later, in
    # probe-s13, and top-a-15's loop put eight buffers, 156 ps, where 28.6 ps
    # were planned).
    set buffer_delay {slow 16.5 fast 9.8}
    set leaves_slow [port_leaves $registers slow]
    set leaves_fast [port_leaves $registers fast]
    set padded 0
    dict for {net_name arrivals} $leaves_slow {
        set short_slow [expr {[dict get $targets slow] - [mean_of $arrivals]}]
        if {$short_slow <= 15.0} continue
        set short_fast [expr {[dict get $targets fast] - [mean_of [dict get $leaves_fast $net_name]]}]
        # Within 7 ps of the target at SS, or 4 ps at FF, whichever comes first
        set count [expr {min(int(ceil(($short_slow - 7.0) / [dict get $buffer_delay slow])),
                             int(ceil(($short_fast - 4.0) / [dict get $buffer_delay fast])), 12)}]
        if {$count <= 0} continue
        set driver [[[$block findNet $net_name] getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set box [$driver getBBox]
        for {set stage 0} {$stage < $count} {incr stage} {
            set feed [[$driver findITerm $input] getNet]
            [$driver findITerm $input] disconnect
            set delay [eco_clock_buffer $block $delay_master eco_clkdelay_$padded $feed [$box xMin] [$box yMin]]
            [$driver findITerm $input] connect [[$delay findITerm Y] getNet]
            incr padded
        }
        puts [format "ECO clock: leaf %s (driver %s) %.1f ps short at SS and %.1f ps at FF, %d delay buffers" \
            $net_name [$driver getName] $short_slow $short_fast $count]
    }
    puts "ECO clock: $padded delay buffers in front of early port register leaves"

    # Leaf buffers of the tree builder (clkbuf_*, the partition pins' own
    # buffers aside) far from their loads. Buffers that drive buffers are
    # left where the builder put them, as are the wire repeaters.
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]] || ![string match clkbuf_* [$inst getName]]
            || [string match clkbuf_u_port* [$inst getName]]} continue
        set net [output_of $inst]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {!$leaf || ![llength $xs]} continue
        set x [expr {round([mean_of $xs])}]
        set y [expr {round([mean_of $ys])}]
        set box [$inst getBBox]
        set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance <= [$block micronsToDbu 20]} continue
        puts [format "ECO clock: %s moves %.1f um to the centre of its %d loads" [$inst getName] \
            [expr {$distance / 1000.0}] [llength $xs]]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "ECO clock: $moved clock buffers moved"
    legalize
}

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
if {$::env(ECO_REPAIR)} {
    # Slew and capacitance on the extracted wires first (signoff-port-b1
    # failed on five pins just over the slew limit after routing).
    # At the top the first pass repaired slew with 10% margins and the full
    # reroute that followed left 35 pins over the limit at SS (signoff-top-a3),
    # so the top's second pass keeps 20%.
    if {$level eq "mld_top" && $eco_in ne "route"} {
        repair_design -slew_margin 20 -cap_margin 20
    } else {
        repair_design -slew_margin 10 -cap_margin 10
    }
    # Every signal wire is routed again after the repair, so the wires that
    # signoff extracts differ from those the repair saw. The top's setup
    # repair reached +0.1 ps on the first route (run top-a-s7d) and aims
    # 10 ps above zero in the first pass to keep room for that change. That
    # pass's reroute took about 110 ps back (top-a-s9), on 1,448 new cells
    # and 4,240 touched nets; the second pass changes far fewer, and aims
    # 20 ps above zero. The partitions, signed off without it, keep no margin.
    if {$level eq "mld_top" && $eco_in ne "route"} {
        repair_timing -setup -skip_last_gasp -setup_margin 20
    } elseif {$level eq "mld_top"} {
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
