# Global route capacity, for the stages that route globally (grt.tcl, eco.tcl, eco_vt.tcl)
# The layer adjustments of the level's settings, and at the top the M6
# tracks over the partitions. OpenROAD's global router treats M6 as a
# transition layer (its default via from M5 is wide against the M6 pitch)
# and halves its capacity in every gcell over a macro obstruction on M5
# (GlobalRouter::adjustTransitionLayers). The partition's abstract obstructs
# M1 to M5 and the partition draws nothing on M6, so the router counted 4 of
# the 9 M6 tracks per gcell over the partitions, where the crossbar chains
# cross their south ends. M6 is therefore doubled, and halved again outside
# the partitions: 8 of 9 tracks over them and 9 of 9 elsewhere. The regions
# stop 1 um short of the east die edge: the last gcell column has no
# horizontal edge, and a region there underflows (GRT-0113).
# The layer adjustments are kept in the database, the region adjustments
# only in the session, so every stage that routes globally calls this.
proc global_route_capacity {} {
    global grt_layer_adjustments
    if {[info exists grt_layer_adjustments]} {
        foreach {layer share} $grt_layer_adjustments {
            set_global_routing_layer_adjustment $layer $share
        }
    }
    set block [ord::get_db_block]
    set parts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mld_port"} {
            lappend parts [$inst getBBox]
        }
    }
    if {$parts eq ""} {
        return
    }
    set parts [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $parts]
    set low [[lindex $parts 0] yMin]
    set high [[lindex $parts 0] yMax]
    foreach part $parts {
        if {[$part yMin] != $low || [$part yMax] != $high} {
            error "Global route capacity: the partitions are not in one row"
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set east [expr {[$die xMax] - $dbu}]
    set rects [list [list [$die xMin] [$die yMin] $east $low] [list [$die xMin] $high $east [$die yMax]]]
    set x [$die xMin]
    foreach part $parts {
        lappend rects [list $x $low [$part xMin] $high]
        set x [$part xMax]
    }
    lappend rects [list $x $low $east $high]
    set_global_routing_layer_adjustment M6 -1.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            set_global_routing_region_adjustment [list [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] -layer M6 -adjustment 0.5
        }
    }
}
