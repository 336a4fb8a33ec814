# Timing ECO of the top on the routed database, then fill
# Hold buffers and resized cells are placed around the locked design, and
# only the nets that an edit reached are routed again. The partitions run
# eco.tcl, which reroutes the whole block as in their signed-off runs.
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
if {$level ne "mld_top"} {
    error "eco_top.tcl runs at mld_top only; the partitions run eco.tcl"
}
# Fill of an earlier pass comes out, so that new cells find room; it goes
# in again at the end.
remove_fillers

# Every cell as routed is recorded and locked before any edit, the clock
# step's included, so that the reroute can tell the nets that an edit
# reached (new, resized or moved cells, changed pins) from those that keep
# their wires.
proc record_and_lock {block} {
    global existing names_before places_before
    set existing {}
    set names_before [dict create]
    set places_before [dict create]
    foreach inst [$block getInsts] {
        dict set names_before [$inst getName] [[$inst getMaster] getName]
        dict set places_before [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend existing $inst
        }
    }
}
# The pins of a net, by name, so that a net whose pins an edit changed
# without adding or resizing a cell on it (a buffer taken out, two inputs
# swapped) is found too
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# Signal and clock nets that an edit since the record reached: those of new
# and moved cells, of resized ones if asked, and those whose pins changed
proc edited_nets {block with_resized} {
    global names_before places_before pins_before
    set edited [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $names_before $name]
            && [dict get $places_before $name] eq [$inst getLocation]
            && (!$with_resized || [dict get $names_before $name] eq [[$inst getMaster] getName])} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set edited [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $edited $name]} continue
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set edited $name $net
        }
    }
    return $edited
}
# A copy of a SPEF without the nets named in skip (a dict by net name).
# Every such net that was in the record must be found in the SPEF; the
# others are new and have no extraction. The SPEF escapes the dots of a
# name as well as its brackets and slashes, so names are compared without
# their escapes.
proc filter_spef {in out skip} {
    global pins_before
    set plain [dict create]
    dict for {name net} $skip {
        dict set plain [string map {\\ ""} $name] $name
    }
    set source [open $in]
    set target [open $out w]
    fconfigure $source -buffersize 1048576
    fconfigure $target -buffersize 1048576
    set tokens [dict create]
    set dropping 0
    set dropped 0
    while {[gets $source line] >= 0} {
        if {$dropping} {
            if {[string match {\*END*} $line]} {
                set dropping 0
            }
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set token [lindex [split $line " "] 1]
            if {[dict exists $tokens $token] || [dict exists $skip $token]} {
                set dropping 1
                incr dropped
                continue
            }
        } elseif {[regexp {^(\*[0-9]+) (.*)$} $line -> token name]
                  && [dict exists $plain [string map {\\ ""} $name]]} {
            dict set tokens $token $name
        }
        puts $target $line
    }
    close $source
    close $target
    set expected 0
    dict for {name net} $skip {
        if {[dict exists $pins_before $name]} {
            incr expected
        }
    }
    if {$dropped != $expected} {
        error "ECO: [dict size $skip] nets to leave out of $in, $expected of them in the record, $dropped found"
    }
    return $dropped
}
record_and_lock $block
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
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
# Global route follows every change from here on, so that new and moved
# cells' nets get guides for the detailed route. Every net first gets the
# placement estimate (Steiner trees with the platform's wire RC), and the
# extraction then replaces it on every net that the SPEF holds. A net that
# an edit makes or splits has no extraction; without an estimate the
# repairs timed it with no wire at all (EST-0027): in top-a-15 (eco.tcl)
# they left +9.9 ps of setup on such timing, while the same nets on global
# route's estimate read -14.1 ps (probe-s13). With an estimate as the
# source, each net that an edit reaches is estimated again. Global route's
# own estimate does not serve in this session: the routes that it takes
# from the database's guides miss pins of some nets (EST-0026), so an
# edited clock leaf read no wire and its registers 113 ps early, and
# repair_design stopped on such a net (RSZ-0074; probe runs of this stage
# on the route of top-a-15).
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

# Clock leaves on the routed wires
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
if {$::env(ECO_REPAIR)} {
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

    # Leaves over the clock-pin slew limit
    # The limit is 60 ps at TT, and signoff-top-a5 read 100.7 ps there on
    # 126 of 7,203 clock pins, all on a dozen leaves of BUFx8 with up to 30
    # registers spread over 80 to 113 um (the builder's clusters of 50 um
    # did not hold after placement repair). On those pins the slew at TT is
    # 0.81 of that at SS (signoff-top-a5), so a leaf whose worst pin reads
    # over 65 ps at SS (about 53 ps at TT) is split in two along its longer
    # side: a second buffer of the same cell, fed from the same net, takes
    # the far half of the registers, and each buffer goes to the centre of
    # its half. Each half is about half the load and half the wire, and
    # reaches its registers a few picoseconds earlier than the whole leaf.
    # The delay buffers above were sized before this step, so a split leaf
    # keeps its chain in front of both halves.
    set split_limit 65.0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set drive [$net getFirstOutput]
        if {$drive eq "NULL"} continue
        set driver [$drive getInst]
        set name [$driver getName]
        if {![string match clkbuf_* $name] || [string match clkbuf_u_port* $name]
            || ![string match BUF* [[$driver getMaster] getName]]} continue
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![[[$iterm getInst] getMaster] isSequential]} {
                set leaf 0
                break
            }
            lappend loads $iterm
        }
        if {!$leaf || [llength $loads] < 4} continue
        set worst 0.0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            # In the library's time unit (ps)
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $split_limit} continue
        # Loads in order along the longer side of the leaf
        set box [$net getTermBBox]
        set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
        set ordered {}
        foreach iterm $loads {
            set cell [[$iterm getInst] getBBox]
            lappend ordered [list [expr {$axis ? [$cell yMin] : [$cell xMin]}] $iterm]
        }
        set ordered [lsort -integer -index 0 $ordered]
        set half [expr {[llength $ordered] / 2}]
        set near [lrange $ordered 0 [expr {$half - 1}]]
        set far [lrange $ordered $half end]
        set feed [[$driver findITerm A] getNet]
        set twin [odb::dbInst_create $block [$driver getMaster] eco_clksplit_$split]
        set twin_net [odb::dbNet_create $block clknet_eco_clksplit_$split]
        $twin_net setSigType CLOCK
        [$twin findITerm A] connect $feed
        [$twin findITerm Y] connect $twin_net
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $twin_net
        }
        foreach group [list $near $far] inst [list $driver $twin] {
            set xs {}
            set ys {}
            foreach entry $group {
                set cell [[[lindex $entry 1] getInst] getBBox]
                lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2}]
                lappend ys [expr {([$cell yMin] + [$cell yMax]) / 2}]
            }
            set master [$inst getMaster]
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {round([mean_of $xs]) - [$master getWidth] / 2}] \
                [expr {round([mean_of $ys]) - [$master getHeight] / 2}]
        }
        puts [format "ECO clock: leaf %s (%s, %d registers over %.1f x %.1f um) %.1f ps at SS, split in two" \
            [$net getName] $name [llength $loads] [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}] $worst]
        incr split
    }
    puts "ECO clock: $split leaves split"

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
        # Locked with every cell at the start; placed again, so that it moves
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr moved
    }
    puts "ECO clock: $moved clock buffers moved"
    legalize

    # The nets that the step edited lose their extraction, and the repairs
    # that follow refuse a session with nets so left (EST-0104). Every net
    # is estimated again, which clears the estimator's list of edited nets;
    # the extraction is read once more for every net but the edited ones,
    # and since reading a SPEF replaces every estimate of the corner, each
    # edited net is then estimated on its own. Without that last step the
    # edited leaves were timed with no wire: a split leaf read 2.8 fF for
    # eight registers, and its registers 113 ps early (probe run of this
    # stage on the route of top-a-15).
    set edited [edited_nets $block 0]
    estimate_parasitics -placement
    set extracted [filter_spef $out/${eco_out}_before.spef $out/${eco_out}_clock.spef $edited]
    foreach corner {slow fast} {
        read_spef -corner $corner $out/${eco_out}_clock.spef
    }
    file delete $out/${eco_out}_clock.spef
    dict for {name net} $edited {
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            error "ECO clock: edited net $name not found in the timing graph"
        }
        est::estimate_parasitic_net $sta_net
    }
    puts "ECO clock: [dict size $edited] edited nets ($extracted of them extracted before) on the placement estimate"
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded \
        -fields {cap slew input_pin fanout} -digits 1 > $reports/${eco_out}_clock_hold.txt
}

# Repair with every existing cell locked (locked at the start)
# With ECO_REPAIR = 0 the stage only fills. A full reroute of the top takes
# longer than a working session, so its first pass was taken to GDS so.
set hold_margin [dict get $hold_margins eco]
if {$::env(ECO_REPAIR)} {
    # Slew and capacitance on the extracted wires first (signoff-port-b1
    # failed on five pins just over the slew limit after routing).
    # The first pass repaired slew with 10% margins and the full reroute
    # that followed left 35 pins over the limit at SS (signoff-top-a3), so
    # the second pass keeps 20%.
    if {$eco_in ne "route"} {
        repair_design -slew_margin 20 -cap_margin 20
    } else {
        repair_design -slew_margin 10 -cap_margin 10
    }
    # The touched nets are routed again after the repair, so the wires that
    # signoff extracts differ from those the repair saw. The setup repair
    # reached +0.1 ps on the first route (run top-a-s7d) and aims 10 ps
    # above zero in the first pass to keep room for that change. The full
    # reroute of eco.tcl took about 110 ps back in that pass (top-a-s9), on
    # 1,448 new cells and 4,240 touched nets; the second pass changes far
    # fewer, and aims 20 ps above zero.
    if {$eco_in ne "route"} {
        repair_timing -setup -skip_last_gasp -setup_margin 20
    } else {
        repair_timing -setup -skip_last_gasp -setup_margin 10
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

    # A cell resized in place keeps its lock, and the legalizer leaves a
    # locked cell where it is. At the top 49 upsized cells then overlapped
    # their neighbours, the router left 6 M1 markers on them and the fill
    # check failed (run top-a-s8), so the resized cells are unlocked first.
    foreach inst $existing {
        if {[dict get $names_before [$inst getName]] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    legalize
}
foreach inst $existing {
    $inst setPlacementStatus PLACED
}

# Signal and clock nets of new, resized and moved cells, and nets whose
# pins changed (the clock step's edits are in the record)
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name]} {
        incr added
    } elseif {[dict get $names_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
        incr moved
    }
}
set touched [edited_nets $block 1]
global_route -end_incremental
set summary [format "ECO: %d cells added, %d resized, %d moved, %d nets touched" \
    $added $resized $moved [dict size $touched]]
puts $summary

# Detailed route again, only if anything changed
# eco.tcl removes every signal and clock wire and routes the block again,
# since rerouting only the touched nets had stopped the partition's router
# with a broken net elsewhere (checkConnectivity, on a port net that no
# edit reached) and left over three million markers at the top in its
# first pass (run top-a-s7d). Both runs extracted in the ECO session
# itself, which drops the router's patches from every wire (found later,
# in signoff-top-b1); the extraction has had a session of its own since.
# The full reroute moved the chains' untouched wires by tens of
# picoseconds: top-a-15's pass lost 83 ps of setup in it, of which the
# route's extraction with the new nets estimated accounts for 24 ps
# (probe-s13). Here only the touched nets lose their wires, and the
# router's incremental mode routes them among the others.
if {[dict size $touched]} {
    dict for {name net} $touched {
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
