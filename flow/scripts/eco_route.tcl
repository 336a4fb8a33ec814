# Detailed route and fill of a top ECO pass, in a session of its own
# (run by eco_top_last.tcl and eco_top_repair.tcl after their incremental
# global route). Environment:
#   ECO_ROUTE_IN     database after the pass's edits and global route
#   ECO_ROUTE_NETS   file, one net name a line: the nets whose wires are
#                    destroyed and routed again
#   ECO_ROUTE_OUT    database to write, routed and filled
#   ECO_ROUTE_TAG    prefix of the reports (router output, markers, status)
#   ECO_ROUTE_TRY    number of this run within the stage
# The status file ${ECO_ROUTE_TAG}_route_status.txt ends as "routed
# <markers>" or as "unreachable <pin> <net>" after DRT-1231 (a pin without
# access point); any other end is an error of the stage.
# The router is run once a session: in top-a-21's third pass a second
# detailed_route in the session that caught DRT-1231 stood at 378 markers
# from its fifth to its 64th iteration without working on them.
source $::env(FLOW_DIR)/scripts/kit.tcl

set tag $::env(ECO_ROUTE_TAG)
set try $::env(ECO_ROUTE_TRY)
set status_file ${tag}_route_status.txt
file delete $status_file

read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

set channel [open $::env(ECO_ROUTE_NETS)]
set names [split [string trim [read $channel]] \n]
close $channel
set destroyed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name (from $::env(ECO_ROUTE_NETS))"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO route run $try: wires of $destroyed of [llength $names] listed nets destroyed"

set_routing_layers -signal $routing_layers -clock $clock_layers
set route_out ${tag}_route_$try.txt
set drc_out ${tag}_drc.rpt
if {[catch {tee -file $route_out [list detailed_route -output_drc $drc_out \
        -output_maze $::env(RUN_DIR)/logs/[file tail $tag]_maze.log \
        -droute_end_iter 64 -or_seed 1 -verbose 1]} message]} {
    if {$message ne "DRT-1231"} {
        error "ECO route run $try stopped: $message"
    }
    set channel [open $route_out]
    set text [read $channel]
    close $channel
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
        error "ECO route: detailed_route stopped with DRT-1231 but its message is not in $route_out"
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO route: no instance for the pin $pin of DRT-1231"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO route: no net on the pin $pin of DRT-1231"
    }
    set channel [open $status_file w]
    puts $channel [list unreachable $pin [[$iterm getNet] getName]]
    close $channel
    exit
}

# Markers left by the router: the count of its last iteration
# (DRT-0199); output without it is an error.
set channel [open $route_out]
set counts [regexp -all -inline -line {DRT-0199\]\s+Number of violations = (\d+)} [read $channel]]
close $channel
if {![llength $counts]} {
    error "ECO route: no violation count (DRT-0199) in $route_out"
}
set markers [lindex $counts end]
puts "ECO route run $try: $markers markers after the router"

# Fill, the plain fillers only (decap shapes can come too close to wires)
set fill_cells {}
foreach vt $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTE_OUT)

set channel [open $status_file w]
puts $channel [list routed $markers]
close $channel
