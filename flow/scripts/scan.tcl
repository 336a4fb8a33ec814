# Scan insertion: every flop becomes its scan twin and joins a chain
source $::env(FLOW_DIR)/scripts/kit.tcl

set out $::env(NETLIST_DIR)
if {$::env(LEVEL) eq "mld_top"} {
    read_kit_lefs $out/mld_port_stub.lef
} else {
    read_kit_lefs
}
read_kit_liberty SS
read_verilog $out/synth.v
link_design $::env(LEVEL)

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [clock_source [$input getNet]]
        }
    }
    return ""
}

# Scan twins of the same drive
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [net_of [$inst findITerm $pin]]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    lappend flops $scan_flop
}
set others 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr others }
}
puts "Scan: [llength $flops] flops swapped to SDFH, $others other flops left as they are"

# Chain membership
# Flops are ordered by name, which groups them by module and pipeline stage,
# so the order does not depend on placement and both revisions share it.
set chains [dict create]
foreach chain $scan_chains {
    dict set chains $chain {}
}
set ordered [lsort -dictionary [lmap inst $flops {$inst getName}]]
if {[info exists scan_chain_clocks]} {
    foreach name $ordered {
        set inst [$block findInst $name]
        set clock [clock_source [[$inst findITerm CLK] getNet]]
        set chain ""
        dict for {candidate chain_clock} $scan_chain_clocks {
            if {$chain_clock eq $clock} { set chain $candidate }
        }
        if {$chain eq ""} {
            error "Scan: $name is clocked by '$clock', which no chain takes"
        }
        dict lappend chains $chain $name
    }
} else {
    set count [llength $scan_chains]
    set total [llength $ordered]
    set start 0
    foreach chain $scan_chains {
        set length [expr {($total - $start) / $count}]
        dict set chains $chain [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        incr count -1
    }
}

# A chain never ends on a synchronizer's first stage, whose output the
# crossing check would then see leave the block.
set first_stage {(^|\.)meta(\\?\[\d+\\?\])?_reg$}
dict for {chain names} $chains {
    for {set last [expr {[llength $names] - 1}]} {$last >= 0} {incr last -1} {
        if {![regexp $first_stage [lindex $names $last]]} break
    }
    if {$last < 0} {
        error "Scan: chain $chain holds synchronizer first stages only"
    }
    dict set chains $chain [concat [lreplace $names $last $last] [list [lindex $names $last]]]
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $out/reports/scan_chains.txt w]
dict for {chain names} $chains {
    if {![llength $names]} {
        error "Scan: chain $chain has no flops"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN]]
    }

    # The RTL ties scan_out low through a buffer; that buffer now takes the
    # chain's last flop instead.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
    } else {
        if {$driver ne ""} { $driver disconnect }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_${chain}_buffer"]
        [$buffer findITerm Y] connect $port_net
    }
    [$buffer findITerm A] connect $previous
    puts $report "chain $chain: [llength $names] flops, [lindex $names 0] to [lindex $names end]"
    puts "Scan: chain $chain has [llength $names] flops"
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> level]} continue
    set net [[$inst findITerm [string index $level 0]] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

write_verilog $out/scan.v
