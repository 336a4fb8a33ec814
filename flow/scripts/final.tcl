# Extraction, final timing at both corners and the hand-off files
source $::env(FLOW_DIR)/scripts/kit.tcl

set level $::env(LEVEL)
set out $::env(RUN_DIR)
set reports $out/reports
file mkdir $reports
# The last database of the ECO passes (FINAL_IN)
read_db $out/[expr {[info exists ::env(FINAL_IN)] ? $::env(FINAL_IN) : "eco_vt"}].odb
set block [ord::get_db_block]

if {$level eq "mld_top"} {
    read_flow_liberty $::env(PARTITION_VIEW_DIR)/mld_port
} else {
    read_flow_liberty
}

# Power vias of an even multiple of the M4 width
# The grid's generator joins each SRAM's M4 supply bar (96 nm high) to the
# M5 straps with two rows of cuts, whose M4 enclosure is then 96 nm high,
# four times the layer's minimum width. The kit's rule M4.W.3 forbids even
# multiples: signoff-top-a2 found 493 markers, every one on such a via inside
# a partition (477 of them in each partition's layout). Each such via is
# replaced at its centre by the same rule's via with one row of cuts (M4
# enclosure 32 nm high, 1.33 times the minimum), the via that the straps use
# everywhere else; the new shapes lie inside the old ones on every layer.
proc m4_enclosure_height {via} {
    set params [$via getViaParams]
    set rows [$params getNumCutRows]
    return [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]
        + 2 * [$params getYBottomEnclosure]}]
}
set m4_width [[[ord::get_db_tech] findLayer M4] getWidth]
set swaps [dict create]
foreach via [$block getVias] {
    set params [$via getViaParams]
    if {[$via getViaGenerateRule] eq "NULL" || [[$params getBottomLayer] getName] ne "M4"} continue
    set height [m4_enclosure_height $via]
    if {$height % $m4_width != 0 || ($height / $m4_width) % 2 != 0} continue
    set single NULL
    foreach other [$block getVias] {
        set other_params [$other getViaParams]
        if {[$other getViaGenerateRule] eq "NULL" || [[$other getViaGenerateRule] getName] ne [[$via getViaGenerateRule] getName]} continue
        if {[$other_params getNumCutRows] == 1 && [$other_params getNumCutCols] == [$params getNumCutCols]
            && [$other_params getXCutSize] == [$params getXCutSize]} {
            set single $other
        }
    }
    if {$single eq "NULL"} {
        error "Final: no one-row via of rule [[$via getViaGenerateRule] getName] to replace [$via getName]"
    }
    dict set swaps [$via getName] $single
}
set replaced 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set name [[$sbox getBlockVia] getName]
            if {![dict exists $swaps $name]} continue
            lassign [$sbox getViaXY] x y
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            odb::dbSBox_create $swire [dict get $swaps $name] $x $y $shape
            incr replaced
        }
    }
}
puts "Final: $replaced power vias with an M4 enclosure of an even multiple of the minimum width replaced by one-row vias"

# Outputs of the layout, written before extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
set physical_only [get_lib_cells -quiet {FILLER*_ASAP7_* TAPCELL_ASAP7_* DECAP*_ASAP7_*}]
write_verilog -remove_cells $physical_only $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# Timing at both corners with the extracted parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/final.sdc

report_tns > $reports/final_timing.txt
report_wns >> $reports/final_timing.txt
report_worst_slack -max >> $reports/final_timing.txt
report_worst_slack -min >> $reports/final_timing.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1 > $reports/final_setup_paths_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1 > $reports/final_hold_paths_$corner.txt
}
report_clock_skew -setup > $reports/final_clock.txt
report_clock_skew -hold >> $reports/final_clock.txt
report_clock_latency >> $reports/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
