# Net bookkeeping for the top's second ECO pass (eco_top_refine.tcl)
# The same record, lock, net comparison and SPEF filter as in eco_top.tcl's
# first pass, which holds its own copies: changing that script would make
# its stage (1 h 27 min at 12 threads, top-a-16) run again. A cell whose
# master changed only in threshold voltage keeps its wires here, since the
# kit's three flavours of a cell share one layout of pins and outline.

# Every cell is recorded and locked before any edit.
proc record_and_lock {block} {
    global existing names_before places_before pins_before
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
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# The pins of a net, by name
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

# A master's name without its threshold-voltage tag (_L, _R or _SL)
proc vt_family {name} {
    if {[regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $name -> family]} {
        return $family
    }
    return $name
}

# Signal and clock nets that an edit since the record reached: those of new
# and moved cells, of resized ones if asked (a change of threshold voltage
# alone excepted), and those whose pins changed
proc edited_nets {block with_resized} {
    global names_before places_before pins_before
    set edited [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $names_before $name] && [dict get $places_before $name] eq [$inst getLocation]} {
            set before [dict get $names_before $name]
            set now [[$inst getMaster] getName]
            if {!$with_resized || $before eq $now || [vt_family $before] eq [vt_family $now]} continue
        }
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
# Every such net that was in the record must be found in the SPEF. Names
# are compared without their escapes, which the SPEF adds to dots too.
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

# The edited nets lose their extraction: every net is estimated again (which
# clears the estimator's list of edited nets, else the repairs stop with
# EST-0104), the extraction is read again for all others, and each edited
# net is then estimated on its own, since reading a SPEF replaces every
# estimate of its corner.
proc time_edited_on_estimate {block spef scratch} {
    set edited [edited_nets $block 0]
    estimate_parasitics -placement
    set extracted [filter_spef $spef $scratch $edited]
    foreach corner {slow fast} {
        read_spef -corner $corner $scratch
    }
    file delete $scratch
    dict for {name net} $edited {
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            error "ECO: edited net $name not found in the timing graph"
        }
        est::estimate_parasitic_net $sta_net
    }
    return [list [dict size $edited] $extracted]
}
