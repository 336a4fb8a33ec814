# Clock tree, then setup and hold repair against the built tree
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/place.odb
if {$::env(LEVEL) eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}
source $platform/setRC.tcl
set block [ord::get_db_block]
read_sdc $::env(SDC)
set_dont_use $dont_use
set cells_before [llength [$block getInsts]]

# Clock wires on M5
# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed on M4 and M5, and M5 has about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops and costs hold buffers. Their clock pins are taken off
# the net here and joined to the nearest register leaf after the tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {wclk rclk}} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "core_clk"} {
            error "Clock tree: [$inst getName]/[[$iterm getMTerm] getName] is not on core_clk"
        }
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}

# Partition clock pins off the tree
# A partition's registers see the clock its insertion delay (from its timing
# view) after its clock pin, so the pin must be clocked that much earlier
# than the top's registers. The tree builder balances the pin with the
# registers instead: in run top-route-4 the partitions' registers came 108
# ps after the top's at FF, and hold repair paid for it with about 9,000
# buffers on the host inputs. The pins are joined again after the tree.
set block_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blackboxes} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "core_clk"} {
            $iterm disconnect
            lappend block_pins $iterm
        }
    }
}

# Tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
if {![info exists cts_options]} {
    set cts_options {}
}
# With the fast corner loaded the tree builder finds no layout for its
# dummy loads (CTS-0118), so it builds without them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -dont_use_dummy_load {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
legalize

# SRAM clock pins onto the register tree
# Each clock pin joins the leaf net of its nearest flop, a leaf of its own,
# because a pin adds 25 fF against the 7 fF or so of a leaf's flops. Only
# leaves that the root reaches through buffers alone are taken, never those
# behind a clock gate.
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set leaf_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne "core_clk"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [input_net [$driver getInst]]
    }
    if {$net ne "NULL"} {
        lappend leaf_pins $iterm
    }
}

set taken {}
foreach iterm $sram_clock_pins {
    set pin_box [$iterm getBBox]
    set best ""
    set best_distance 0
    foreach leaf $leaf_pins {
        if {[[$leaf getNet] getName] in $taken} continue
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xCenter] - [$pin_box xCenter])
            + abs([$leaf_box yCenter] - [$pin_box yCenter])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Clock tree: no register leaf for [[$iterm getInst] getName]"
    }
    set net [$best getNet]
    $iterm connect $net
    lappend taken [$net getName]
    puts [format "Clock tree: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$net getName] [expr {$best_distance / 1000.0}]]
}

# Clock buffers and arrivals
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc clock_buffer {block master name feed x y} {
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The clock port that a clock net comes from, through buffers and gates
proc clock_source {net} {
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $input] eq "NULL"} {
            return ""
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Register leaves balanced
# The builder balances a clock gate and its subtree against ungated leaves
# coarsely. On the first placement of the chain crossbar the ungated
# registers (arbiter, LD control, the gates' enable flops) came about 70 ps
# ahead of the gated payload registers at FF, 142 ps of spread in all. Each
# leaf whose registers come more than 10 ps ahead of the mean of all
# registers at SS gets delay buffers in front of its driver, in two rounds.
if {$::env(LEVEL) eq "mld_top"} {
    set ::clock_tree_built 1
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set padded 0
    for {set round 0} {$round < 2} {incr round} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival core_clk slow]
        set leaves [dict create]
        set sources [dict create]
        foreach inst [$block getInsts] {
            set master_name [[$inst getMaster] getName]
            if {![string match SDF* $master_name] && ![string match *DFF* $master_name]} continue
            set iterm [$inst findITerm CLK]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {![dict exists $sources $net]} {
                dict set sources $net [clock_source $net]
            }
            if {[dict get $sources $net] ne "core_clk"} continue
            dict lappend leaves $net [pin_arrival $iterm]
        }
        set stage_delay 11.0
        dict for {net arrivals} $leaves {
            set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$arrival > $mean - 10.0} continue
            set driver [[$net getFirstOutput] getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set count [expr {int(round(($mean - $arrival) / $stage_delay))}]
            set box [$driver getBBox]
            for {set stage 0} {$stage < $count} {incr stage} {
                set feed [[$driver findITerm $input] getNet]
                [$driver findITerm $input] disconnect
                set delay [clock_buffer $block $master clkpad_${padded} $feed [$box xMin] [$box yMin]]
                [$driver findITerm $input] connect [[$delay findITerm Y] getNet]
                incr padded
            }
        }
        puts [format "Clock tree: round %d, registers' mean %.1f ps at SS, %d delay buffers in all" $round $mean $padded]
    }
    legalize
}

# Partition clock pins on a tree of their own
# A buffer at the clock port feeds one buffer for the west half of the row
# and one for the east, each at the middle of its four partitions' clock
# pins, through repeaters at most 80 um apart (one long wire from the port
# had 278 ps of slew on estimated parasitics). Each pin gets a buffer of its
# own, fed from its half's buffer through repeaters at most 30 um apart, then
# delay buffers in front of that buffer until the pin's clock arrives at the
# top registers' mean less the partition's insertion delay, at the slow and
# the fast corner. This tree loads no net of the top's own, so it leaves the
# top's balance alone.
# In run top-a-s7d each half's buffer drove its four pins over single wires
# of 40 to 125 um, and the tree was balanced at SS alone on the placement's
# estimate. On the routed wires the partitions' registers then came 31.6 ps
# early to 17.6 ps late at SS and 18.1 ps early to 27.2 ps late at FF, about
# the top registers' mean, and hold repair at global route, where the two far
# east partitions read late, put 401 buffers on their host inputs that the
# routed clock no longer needed (runs/pass_5.rst). Repeated branches make
# each pin's clock a path of buffers, whose delay scales between corners as
# the top's tree does and moves little with the router's choice of layers.
# Repeaters at most a pitch apart on the way from a buffer to a point
proc clock_repeaters {block master prefix driver x y pitch} {
    set box [$driver getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set count [expr {int(ceil((abs($x - $x0) + abs($y - $y0)) / double($pitch)))}]
    for {set index 1} {$index < $count} {incr index} {
        set driver [clock_buffer $block $master ${prefix}_$index [[$driver findITerm Y] getNet] \
            [expr {$x0 + ($x - $x0) * $index / $count}] [expr {$y0 + ($y - $y0) * $index / $count}]]
    }
    return $driver
}

# Clock arrival at a pin at one corner (ps), midway between early and late
# The path iterator reads arrivals as they stand, so timing is brought up to
# date first, as the port-budget procedures do.
proc pin_arrival_at {iterm corner} {
    sta::worst_slack_cmd max
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc read_latency {corner} {
    set channel [open $::env(PARTITION_VIEW_DIR)/mld_port_$corner.latency]
    set value [string trim [read $channel]]
    close $channel
    return $value
}

if {[llength $block_pins]} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    set insertion [dict create slow [read_latency slow] fast [read_latency fast]]
    set master [[ord::get_db] findMaster $clock_root_buffer]
    set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set port_x [$port_box xCenter]
    set step [$block micronsToDbu 2]
    set root [clock_buffer $block $master clkrow_root [$block findNet core_clk] $port_x [expr {[$port_box yMax] + $step}]]

    set pins [dict create]
    foreach iterm $block_pins {
        dict set pins $iterm [[$iterm getBBox] xCenter]
    }
    set west [lsort -decreasing -integer -index 1 [lmap {iterm x} $pins {if {$x >= $port_x} continue; list $iterm $x}]]
    set east [lsort -increasing -integer -index 1 [lmap {iterm x} $pins {if {$x < $port_x} continue; list $iterm $x}]]

    set leaves {}
    foreach side [list $west $east] name {west east} {
        set xs [lmap entry $side {lindex $entry 1}]
        set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
        set y [[[lindex $side 0 0] getBBox] yMin]
        set feed [clock_repeaters $block $master clkrow_${name}_repeater $root $x [expr {$y - 3 * $step}] [$block micronsToDbu 80]]
        set trunk [clock_buffer $block $master clkrow_$name [[$feed findITerm Y] getNet] $x [expr {$y - 3 * $step}]]
        foreach entry $side {
            lassign $entry iterm x
            set name_pin [[$iterm getInst] getName]
            set leaf_y [expr {[[$iterm getBBox] yMin] - $step}]
            set branch [clock_repeaters $block $master clkbranch_$name_pin $trunk $x $leaf_y [$block micronsToDbu 30]]
            set leaf [clock_buffer $block $master clkbuf_$name_pin [[$branch findITerm Y] getNet] $x $leaf_y]
            $iterm connect [[$leaf findITerm Y] getNet]
            lappend leaves $iterm $leaf
        }
    }

    # The top's tree later by whole buffers where a partition pin could not
    # otherwise be clocked early enough. Port budgets count from the mean
    # arrival, so the top's insertion delay cancels out of them. The buffers
    # stand at the clock port: the builder leaves two roots (registers, and
    # gates with their registers) apart, and a delay buffer at one of them
    # drove the other over a long wire, 57 ps a buffer late.
    set roots {}
    foreach iterm [[$block findNet core_clk] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkrow_root"} {
            lappend roots $iterm
        }
    }
    proc pin_targets {leaves insertion} {
        estimate_parasitics -placement
        set targets {}
        foreach corner {slow fast} {
            set mean [mean_clock_arrival core_clk $corner]
            set latest [tcl::mathfunc::max {*}[lmap {iterm leaf} $leaves {pin_arrival_at $iterm $corner}]]
            dict set targets $corner [list [expr {$mean - [dict get $insertion $corner]}] $latest $mean]
        }
        return $targets
    }
    set targets [pin_targets $leaves $insertion]
    set top_delays 0
    while {$top_delays < 20} {
        lassign [dict get $targets slow] target_slow latest_slow
        lassign [dict get $targets fast] target_fast latest_fast
        if {$target_slow >= $latest_slow + 5.0 && $target_fast >= $latest_fast + 3.0} break
        set delay [clock_buffer $block $master clkrow_top_delay_$top_delays [$block findNet core_clk] \
            [expr {$port_x + $step}] [expr {[$port_box yMax] + $step}]]
        foreach iterm $roots {
            set net [[$delay findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $net
        }
        set roots [list [$delay findITerm A]]
        incr top_delays
        set targets [pin_targets $leaves $insertion]
    }
    dict for {corner values} $targets {
        lassign $values target latest mean
        puts [format "Clock tree: %s, top registers' mean %.1f ps after %d delay buffers at the root, partition insertion %.1f ps, latest partition pin %.1f ps, target %.1f ps" \
            $corner $mean $top_delays [dict get $insertion $corner] $latest $target]
    }
    set target_slow [lindex [dict get $targets slow] 0]
    set target_fast [lindex [dict get $targets fast] 0]

    # A delay buffer adds about 11 ps at SS and 7 ps at FF. The chain grows
    # while one more buffer would bring the larger of the two corners' misses
    # nearer the target. The partition's insertion delay scales from SS to FF
    # unlike the top's, so stopping at the first corner that reaches its
    # target left the other up to 20 ps early.
    set delays 0
    foreach {iterm leaf} $leaves {
        set name [[$iterm getInst] getName]
        for {set stage 0} {$stage < 30} {incr stage} {
            estimate_parasitics -placement
            set off_slow [expr {[pin_arrival_at $iterm slow] - $target_slow}]
            set off_fast [expr {[pin_arrival_at $iterm fast] - $target_fast}]
            set miss [expr {max(abs($off_slow), abs($off_fast))}]
            if {max(abs($off_slow + 11.0), abs($off_fast + 7.0)) >= $miss} break
            set feed [[$leaf findITerm A] getNet]
            [$leaf findITerm A] disconnect
            set box [$leaf getBBox]
            set delay [clock_buffer $block $master clkdelay_${name}_$stage $feed [$box xMin] [$box yMin]]
            [$leaf findITerm A] connect [[$delay findITerm Y] getNet]
            incr delays
        }
        estimate_parasitics -placement
        set off_slow [expr {[pin_arrival_at $iterm slow] - $target_slow}]
        set off_fast [expr {[pin_arrival_at $iterm fast] - $target_fast}]
        puts [format "Clock tree: %s/%s clock %+.1f ps from its target at SS, %+.1f ps at FF" \
            $name [[$iterm getMTerm] getName] $off_slow $off_fast]
        if {abs($off_slow) > 20.0 || abs($off_fast) > 20.0} {
            error [format "Clock tree: %s clock %+.1f ps (SS) and %+.1f ps (FF) from its target" $name $off_slow $off_fast]
        }
    }
    puts "Clock tree: [llength $block_pins] partition clock pins on a tree of their own, $delays delay buffers"
    legalize
}
estimate_parasitics -placement

# Port budgets against the built tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
    error "Clock tree: the constraints do not read cleanly: $line"
}

# Setup, then hold at both corners
# The margin covers the change from placement to routed parasitics and the
# few picoseconds that a partition loses in flat timing at the top.
set hold_margin [dict get $hold_margins cts]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
legalize
check_placement -verbose

# Reports, worst of both corners
estimate_parasitics -placement
report_tns > $reports/cts_timing.txt
report_wns >> $reports/cts_timing.txt
report_worst_slack -max >> $reports/cts_timing.txt
report_worst_slack -min >> $reports/cts_timing.txt
report_tns
report_wns
report_worst_slack -min
report_clock_skew -setup > $reports/cts_clock.txt
report_clock_skew -hold >> $reports/cts_clock.txt
report_clock_latency >> $reports/cts_clock.txt
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt

# Cells added by the tree and by repair
set added [dict create clkbuf 0 clkload 0 hold 0]
foreach inst [$block getInsts] {
    foreach prefix [dict keys $added] {
        if {[string match $prefix* [$inst getName]]} {
            dict incr added $prefix
        }
    }
}
set summary [format "Clock tree: %d cells added (%d clock buffers, %d dummy loads, %d hold buffers), %d cells now" \
    [expr {[llength [$block getInsts]] - $cells_before}] [dict get $added clkbuf] [dict get $added clkload] \
    [dict get $added hold] [llength [$block getInsts]]]
puts $summary
set channel [open $reports/cts_area.txt w]
puts $channel $summary
close $channel

write_db $out/cts.odb
