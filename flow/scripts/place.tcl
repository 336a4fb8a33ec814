# Placement: timing-driven global placement, design repair, legal placement
source $::env(FLOW_DIR)/scripts/kit.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/pdn.odb
if {$level eq "mld_top"} {
    read_kit_liberty SS $::env(PARTITION_VIEW_DIR)/mld_port_slow.lib
} else {
    read_kit_liberty SS
}
source $platform/setRC.tcl
set block [ord::get_db_block]

# Constraints must read without a warning, so that a name that matches
# nothing stops the run.
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $messages line]} {
    error "Placement: the constraints do not read cleanly: $line"
}

# Every endpoint timed and every register clocked
utl::teeStringBegin
check_setup -verbose
set messages [utl::teeStringEnd]
if {[string trim $messages] ne ""} {
    error "Placement: check_setup reports unconstrained or unclocked logic"
}

# Macros placed, fixed, inside the core and clear of each other
set core_box [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "Placement: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
        || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "Placement: macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "Placement: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Every supply pin on a supply net
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Placement: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr floating
        }
    }
}
if {$floating} {
    error "Placement: $floating supply pins are not connected"
}

set_dont_use $dont_use

# Tie cells next to their loads, buffers at the ports
foreach tie [list $tie_low $tie_high] {
    lassign $tie cell pin
    repair_tie_fanout -separation $tie_separation [get_lib_pins */$cell/$pin]
}
buffer_ports

# East-edge registers of the top
# The last stage of the error records and the LD reset inputs have their
# pins on the east edge and only 450 ps outside. The placer pulls them toward
# the partitions that they talk to, so each is held next to its pin, in the
# margin east of the last partition, while the rest is placed around it.
set east_registers {}
if {$level eq "mld_top"} {
    set inset [$block micronsToDbu 4]
    foreach inst [$block getInsts] {
        if {![regexp {^(err_(?:valid|tag|ld|cause)|port_ld_reset)\\?\[([0-9]+)\\?\]_reg$} [$inst getName] -> name bit]} continue
        set pin_name [regsub {^port_} $name ""]
        set bterm [$block findBTerm "$pin_name\[$bit\]"]
        if {$bterm eq "NULL"} {
            error "Placement: no pin $pin_name\[$bit\] for [$inst getName]"
        }
        $inst setLocation [expr {[$core_box xMax] - $inset}] [[$bterm getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend east_registers $inst
    }
    set pins [llength [get_ports {err_* ld_reset*}]]
    if {[llength $east_registers] != $pins} {
        error "Placement: [llength $east_registers] east-edge registers for $pins east pins"
    }
}

# Global placement, timing-driven
# The top-level cells outside the regions stall near 19% overflow at either
# outline. At 0.60 the placer of A detected the divergence and went back to
# its iteration-295 snapshot (overflow 0.194), while that of B stopped on an
# invalid step length (GPL-0305, run top-b-1). At 0.65 B takes the same way
# back as A (iteration 293, overflow 0.192, run top-b-2).
# On the partition views of this pass the placer of B stopped on GPL-0305
# again at 0.65 (run top-b-6). Its first timing-driven step, at iteration
# 160 and an overflow of 0.635, ran repair_design on the half-spread cells:
# 2,442 buffers on 702 long wires, 899 um2 (+59.8%) of the cells outside
# the regions, which the placer kept. Their overflow then stayed between
# 0.59 and 0.88 until the step length failed at iteration 3,090. B keeps
# the timing-driven net weights but not that resizing (its area is
# reverted), since repair_design runs after placement anyway. With that the
# cells came down to an overflow of 0.193 by iteration 298, the stall that
# A's placer reverts to, and the step length failed after it (run top-b-7),
# so B's placement also ended at an overflow of 0.20 (run top-b-8, 0.1997
# at iteration 348). That margin is too thin: with the floorplan's top
# routing layer at M7 instead of M8 the half-wire length differed in its
# seventh digit from iteration 170 on, the overflow turned back up at
# 0.2039 after iteration 360 and the step length failed (GPL-0305, run
# top-b-11), so B stops at an overflow of 0.22, where both runs were still
# falling, and leaves the rest to the legalizer.
set place_options {}
if {$level eq "mld_top" && $::env(REV) eq "b"} {
    set place_density 0.65
    set place_options {-keep_resize_below_overflow 0 -overflow 0.22}
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 {*}$place_options
foreach inst $east_registers {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement

# Slew, capacitance and fanout, then setup
# Case analysis holds scan_en and test_mode, and repair_design leaves a held
# net alone, so their nets to every flop would stay unbuffered. They are
# released while it runs and held again from the constraints after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
repair_timing -setup -skip_last_gasp
legalize

# Legalization moves cells, so slew and setup are repaired once more
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
legalize
check_placement -verbose

# Supply connection of every placed cell
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Reports at SS
estimate_parasitics -placement
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

# Cell count, utilization and threshold-voltage shares
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
set shares [lmap vt {L R SL} {format "%s %.1f%%" $vt [expr {100.0 * [dict get $counts $vt] / $cells}]}]
set summary [format "Placement: %d cells without taps, utilization %.1f%% (cells, taps and macros over the core), %s" \
    $cells [expr {100 * $area / $core_area}] [join $shares {, }]]
puts $summary
set channel [open $reports/place_area.txt w]
puts $channel $summary
close $channel
if {[dict get $counts SL] > $slvt_share_limit * $cells} {
    puts "Placement: SLVT share is above [expr {100 * $slvt_share_limit}]%"
}

write_db $out/place.odb
