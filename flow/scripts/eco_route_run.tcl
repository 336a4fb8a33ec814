# Detailed route of a top ECO pass's edited nets (sourced by
# eco_top_last.tcl and eco_top_repair.tcl after their incremental global
# route). The database goes to disk as <eco_out>_unrouted.odb and
# eco_route.tcl routes and fills it in a session of its own, writing
# <eco_out>.odb. The router can stop with DRT-1231 (a pin without access
# point) on a net that no edit reached: top-a-21's third pass stopped 32
# minutes in on the scan-enable pin of
# u_xbar.g_column[1].u_stage/delay_data_q[69]_reg. The net of such a pin is
# added to the list and the route runs again from the same database, up to
# five times; the same pin twice, or any other end, stops the stage. Each
# run starts from the same database, so the routed result depends only on
# the final list of nets. ECO_ROUTE_EXTRA_NETS names nets to put on the list
# from the start, which spares the runs that would find them (the result is
# the same, so it is not part of the stage's digest).
proc route_eco_nets {touched} {
    global out reports eco_out
    set names [dict keys $touched]
    if {[info exists ::env(ECO_ROUTE_EXTRA_NETS)]} {
        set block [ord::get_db_block]
        foreach name $::env(ECO_ROUTE_EXTRA_NETS) {
            if {[$block findNet $name] eq "NULL"} {
                error "ECO: ECO_ROUTE_EXTRA_NETS names $name, which is not a net of the design"
            }
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    set list_file $reports/${eco_out}_route_nets.txt
    set channel [open $list_file w]
    puts $channel [join $names \n]
    close $channel
    write_db $out/${eco_out}_unrouted.odb

    set tag $reports/$eco_out
    set pins {}
    for {set try 1} {$try <= 6} {incr try} {
        set ::env(ECO_ROUTE_IN) $out/${eco_out}_unrouted.odb
        set ::env(ECO_ROUTE_NETS) $list_file
        set ::env(ECO_ROUTE_OUT) $out/$eco_out.odb
        set ::env(ECO_ROUTE_TAG) $tag
        set ::env(ECO_ROUTE_TRY) $try
        exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_THREADS) -exit \
            $::env(FLOW_DIR)/scripts/eco_route.tcl >@ stdout 2>@ stderr
        set channel [open ${tag}_route_status.txt]
        set status [string trim [read $channel]]
        close $channel
        switch -- [lindex $status 0] {
            routed {
                file delete $out/${eco_out}_unrouted.odb
                return [list [lindex $status 1] $pins]
            }
            unreachable {
                lassign $status - pin net
                if {$pin in $pins} {
                    error "ECO: DRT-1231 again on $pin after its net's wires were destroyed"
                }
                lappend pins $pin
                puts "ECO: route run $try stopped on DRT-1231 at $pin; net $net joins the list"
                set channel [open $list_file a]
                puts $channel $net
                close $channel
            }
            default {
                error "ECO: route run $try ended with the status '$status'"
            }
        }
    }
    error "ECO: route stopped on DRT-1231 six times ([join $pins {, }])"
}
