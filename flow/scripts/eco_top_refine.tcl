# Second timing ECO pass of the top, on the first pass's rerouted database
# after its threshold-voltage stage (ECO_IN = eco_vt, ECO_OUT = eco2)
# The first pass (eco_top.tcl) left, in signoff-top-a6 (layout of
# top-a-16): setup -51.6 ps at SS on 7 endpoints, hold -11.3 ps at FF on 14
# scan-shift endpoints, 33 register clock pins over the 60 ps slew limit at
# TT (on five leaves) and 9 / 0 / 19 signal pins over the slew limit at SS /
# TT / FF. This pass repairs them on the extracted wires of that layout, and
# reroutes only the nets that an edit reached, as the first pass does.
# It differs from the first pass in four ways, each for a cause that
# top-a-16 and signoff-top-a6 showed:
# - No delay buffers: port-register skew met at every corner (33.7 / 32.2 /
#   39.0 ps against 50).
# - A clock trunk whose far loads read over 200 ps of slew at SS gets a
#   repeater for them (top-a-17, below).
# - Clock-pin slew: a leaf over the limit is split into parts of at most
#   40 um along its longer side, or, if it is no longer than that, has its
#   driver moved to the centre of its registers where it stands far away. The
#   first pass split such leaves into halves of equal count, and a half
#   could span the whole leaf (clknet_leaf_41_core_clk_regs: 11 registers
#   over 72.6 um, 85.7 ps at TT); it also left leaf drivers that are wire
#   repeaters untouched (wire23893, 40 um from its 19 apb_clk registers,
#   68.5 ps).
# - Nets that the repairs create or edit are estimated with the platform's
#   signal wire resistance and capacitance scaled by the ratio of extracted
#   to estimated wire capacitance measured on this layout (probe-s14 and
#   probe-s15, the figures at the scaling below). The first pass repaired
#   setup to +10.2 ps on the unscaled estimate and its reroute took 114 ps.
# - A cell whose threshold voltage alone changed keeps its wires.
source $::env(FLOW_DIR)/scripts/kit.tcl
source $::env(FLOW_DIR)/scripts/eco_nets.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "eco_vt"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco2"}]
if {$level ne "mld_top" || $eco_in eq "route"} {
    error "eco_top_refine.tcl is the top's second ECO pass; the first is eco_top.tcl"
}
read_db $out/$eco_in.odb
set block [ord::get_db_block]
remove_fillers
record_and_lock $block

read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
source $platform/setRC.tcl
set_dont_use $dont_use

# Wire RC of the estimate, scaled from the platform's own figures
proc scale_wire_rc {kind factor} {
    global platform
    set channel [open $platform/setRC.tcl]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)\\s*$" $text -> r c]} {
        error "ECO: no set_wire_rc -$kind line in $platform/setRC.tcl"
    }
    set_wire_rc -$kind -resistance [expr {$r * $factor}] -capacitance [expr {$c * $factor}]
    puts [format "ECO: %s wire RC of the estimate scaled by %.2f (%s, %s per um)" $kind $factor \
        [expr {$r * $factor}] [expr {$c * $factor}]]
}
# Extracted over estimated wire capacitance on top-a-16's layout: 1.21 on
# the 394 nets of the 90 worst setup paths (probe-s14); 1.163 on every 20th
# signal net (2,494 nets) and 1.226 on those of them over 10 fF; 1.190 on
# all 609 clock nets and 1.322 on those over 10 fF (probe-s15). The nets
# that the repairs edit are the long ones, so 1.21 is taken for signal
# nets; length sets both the resistance and the capacitance of a wire, so
# both are scaled. Clock nets are estimated on M5, as in the tree stage
# (cts.tcl): the platform's clock figures are 51 ohm/um, against 19 on M5,
# where the clock is routed on M4 to M7. Scaled by 1.32 they put 140 ps of
# wire delay on clknet_3_7__leaf_apb_clk once wire23893 had moved 44 um
# (hold -115.5 ps at FF on the estimate, first run of this pass). M5's
# capacitance is 1.19 of the platform's clock figure, the ratio measured on
# all clock nets.
scale_wire_rc signal 1.21
set_wire_rc -clock -layer M5

# Parasitics of the routed wires, extracted in a session of its own (in the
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

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# Clock leaves: nets of a buffer whose loads are all registers (the
# partitions' own pin buffers, clkbuf_u_port*, aside), with the worst slew
# at their clock pins over the corners loaded (SS binds)
proc clock_leaves {block} {
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set drive [$net getFirstOutput]
        if {$drive eq "NULL"} continue
        set driver [$drive getInst]
        if {[string match clkbuf_u_port* [$driver getName]]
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
        if {!$leaf || [llength $loads] < 2} continue
        set worst 0.0
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            # In the library's time unit (ps)
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        lappend leaves [list $net $driver $loads $worst]
    }
    return $leaves
}
proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set cell [[$iterm getInst] getBBox]
        lappend xs [expr {([$cell xMin] + [$cell xMax]) / 2}]
        lappend ys [expr {([$cell yMin] + [$cell yMax]) / 2}]
    }
    return [list [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}]]
}
proc place_at_centre {inst centre} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
        [expr {[lindex $centre 1] - [$master getHeight] / 2}]
}

if {$::env(ECO_REPAIR)} {
    # The limit is 60 ps at TT; on these pins the slew at TT is 0.81 of that
    # at SS (signoff-top-a5), so a leaf over 65 ps at SS (about 53 ps at TT)
    # is mended, as in the first pass.
    set slew_limit 65.0
    set far [$block micronsToDbu 20]
    set part_span [$block micronsToDbu 40]

    # Trunk nets (clock nets that drive buffers only) whose far loads read
    # over 200 ps of slew at SS: those loads get a repeater of their own at
    # their centre, fed from the trunk. The first run of this pass through
    # make (top-a-17) hung three split buffers on clknet_2_1_0_core_clk_regs
    # (20 loads over 181 x 113 um, 420 um of wire through 215 vias): its
    # eastern loads read 355 to 376 ps at SS, over the 320 ps limit, and
    # 110 ps later than its western ones, and the registers behind them
    # missed hold by 44.7 ps at FF. On that layout a repeater for its six
    # eastern loads read hold +5.0 ps and those loads' slew 52 to 57 ps on
    # the estimate, setup unchanged (probe-s15); a second driver fed from
    # the trunk's own feed read hold -3.4 ps and moved those loads 76 ps
    # earlier at SS, against 37 ps for the repeater.
    set trunk_limit 200.0
    set repeaters 0
    set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set drive [$net getFirstOutput]
        if {$drive eq "NULL" || ![string match BUF* [[[$drive getInst] getMaster] getName]]} continue
        set slow {}
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set trunk 0
                break
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $trunk_limit} {
                lappend slow $iterm
            }
        }
        if {!$trunk || [llength $slow] < 2} continue
        set xs {}
        set ys {}
        foreach iterm $slow {
            set cell [[$iterm getInst] getBBox]
            lappend xs [$cell xMin]
            lappend ys [$cell yMin]
        }
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        # The limit keeps one repeater from serving loads on two sides of the
        # driver; the five slow loads of that trunk at the first pass's end
        # lie within 15 x 64 um.
        if {max($dx, $dy) > [$block micronsToDbu 80]} {
            puts [format "ECO clock: trunk %s, %d loads over %.0f ps spread over %.1f x %.1f um, left as it is" \
                [$net getName] [llength $slow] $trunk_limit [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
            continue
        }
        set repeater [odb::dbInst_create $block $repeater_master ${eco_out}_clkrepeat_$repeaters]
        set repeater_net [odb::dbNet_create $block clknet_${eco_out}_clkrepeat_$repeaters]
        $repeater_net setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        foreach iterm $slow {
            $iterm disconnect
            $iterm connect $repeater_net
        }
        place_at_centre $repeater [centre_of $slow]
        puts [format "ECO clock: trunk %s, %d loads over %.0f ps at SS (%.1f x %.1f um) get repeater %s" \
            [$net getName] [llength $slow] $trunk_limit [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] \
            [$repeater getName]]
        incr repeaters
    }
    puts "ECO clock: $repeaters trunk repeaters"
    set moved 0
    set split 0
    set twins 0
    foreach leaf [clock_leaves $block] {
        lassign $leaf net driver loads worst
        if {$worst <= $slew_limit} continue
        # Parts of equal length along the longer side of the registers' box
        set xs {}
        set ys {}
        foreach iterm $loads {
            set cell [[$iterm getInst] getBBox]
            lappend xs [$cell xMin]
            lappend ys [$cell yMin]
        }
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$dx >= $dy ? 0 : 1}]
        set span [expr {max($dx, $dy)}]
        # A compact leaf whose driver stands far from it gets its driver
        # moved. A leaf longer than a part is split: moving its driver does
        # not serve, since the legalizer put clkbuf_leaf_33_core_clk_regs
        # back 20 um from the centre of its 30 registers (84 um long) in both
        # passes.
        set centre [centre_of $loads]
        set box [$driver getBBox]
        set distance [expr {abs([lindex $centre 0] - ([$box xMin] + [$box xMax]) / 2)
                            + abs([lindex $centre 1] - ([$box yMin] + [$box yMax]) / 2)}]
        if {$span <= $part_span && $distance > $far} {
            place_at_centre $driver $centre
            puts [format "ECO clock: leaf %s (%s, %d registers over %.1f x %.1f um) %.1f ps at SS, driver moves %.1f um to their centre" \
                [$net getName] [$driver getName] [llength $loads] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] \
                $worst [expr {$distance / 1000.0}]]
            incr moved
            continue
        }
        set low [tcl::mathfunc::min {*}[expr {$axis ? $ys : $xs}]]
        set count [expr {max(2, int(ceil($span / double($part_span))))}]
        set parts [dict create]
        foreach iterm $loads {
            set cell [[$iterm getInst] getBBox]
            set position [expr {($axis ? [$cell yMin] : [$cell xMin]) - $low}]
            set part [expr {$span > 0 ? min($count - 1, int($position * $count / double($span))) : 0}]
            dict lappend parts $part $iterm
        }
        if {[dict size $parts] < 2} {
            # All registers at one spot: halves by count
            set parts [dict create 0 [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] \
                1 [lrange $loads [expr {[llength $loads] / 2}] end]]
        }
        set feed [[$driver findITerm A] getNet]
        set first 1
        foreach part [lsort -integer [dict keys $parts]] {
            set group [dict get $parts $part]
            if {$first} {
                place_at_centre $driver [centre_of $group]
                set first 0
                continue
            }
            set twin [odb::dbInst_create $block [$driver getMaster] ${eco_out}_clksplit_$twins]
            set twin_net [odb::dbNet_create $block clknet_${eco_out}_clksplit_$twins]
            $twin_net setSigType CLOCK
            [$twin findITerm A] connect $feed
            [$twin findITerm Y] connect $twin_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $twin_net
            }
            place_at_centre $twin [centre_of $group]
            incr twins
        }
        puts [format "ECO clock: leaf %s (%s, %d registers over %.1f x %.1f um) %.1f ps at SS, split in %d parts" \
            [$net getName] [$driver getName] [llength $loads] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}] \
            $worst [dict size $parts]]
        incr split
    }
    puts "ECO clock: $moved leaf drivers moved, $split leaves split with $twins new buffers"
    legalize
    lassign [time_edited_on_estimate $block $out/${eco_out}_before.spef $out/${eco_out}_clock.spef] edited extracted
    puts "ECO clock: $edited edited nets ($extracted of them extracted before) on the placement estimate"
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    foreach {kind corner} {min fast max slow} {
        report_checks -path_delay $kind -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {cap slew input_pin fanout} -digits 1 > $reports/${eco_out}_clock_$kind.txt
    }

    # Slew and capacitance with 20% margins, setup 20 ps above zero, as in
    # the first pass's second round; hold 5 ps above zero, where the first
    # pass's 3 ps ended at -11.3 ps at FF after its reroute (signoff-top-a6,
    # scan-shift paths in u_cfg.u_east_stage).
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -skip_last_gasp -setup_margin 20
    repair_timing -hold -hold_margin 5 -max_buffer_percent 10
    foreach inst $existing {
        if {[dict get $names_before [$inst getName]] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    legalize
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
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
# The first run of this pass stopped here with GRT-0116 (overflow left
# after 332 slew buffers and 212 hold buffers among the chains): the
# overflow is written out and left to the detailed route, whose markers
# the stage's report and signoff count.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_out}_congestion.rpt
set summary [format "ECO: %d cells added, %d resized, %d threshold-voltage swaps, %d moved, %d nets touched" \
    $added $resized $swapped $moved [dict size $touched]]
puts $summary

# Only the touched nets lose their wires; the router's incremental mode
# routes them among the others.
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
