# Downsizing of cells with setup slack to spare, sourced by the tree and global routing stages
#
# A cell is taken one drive strength down when every path through it keeps more setup slack than the
# guard band at the slow corner. The swaps are made in rounds: all candidates of a round at once,
# then every swapped cell whose output slack fell under the guard, or whose output slew or load
# broke a limit, goes back. Cells of the clock network, port buffers, drivers of macro inputs and
# cells kept by dont_touch are left as they are.

proc smaller_master {name} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> family drive]} {
        return ""
    }
    foreach smaller {8 4 2 1} {
        if {$smaller >= $drive} continue
        set master [[ord::get_db] findMaster ${family}_$smaller]
        if {$master ne "NULL"} {
            return ${family}_$smaller
        }
    }
    return ""
}

proc output_pin_of {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

# Memory and partition inputs have slew limits far below the cells' own, so their drivers stay.
proc drives_macro {pin} {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $load direction] eq "input" && [get_property [get_property $load instance] is_macro]} {
            return 1
        }
    }
    return 0
}

# setup slack, slew and load of one output pin
# The slew bound is 0.8 of the cells' own 2.5 ns limit, so that routing keeps room. The cells' load
# limit is 0.3 pF for each unit of drive at the slow corner, and a downsized driver keeps its net
# under 0.6 of it, because the estimates before detailed routing can read a long net at little more
# than half its extracted load.
proc output_ok {pin guard master} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $guard} {
        return 0
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 2.0} {
        return 0
    }
    if {[regexp {_([0-9]+)$} $master -> drive]} {
        set load [[get_nets -of_objects $pin] capacitance [sta::cmd_corner] max]
        if {$load > 0.6 * 0.3e-12 * $drive} {
            return 0
        }
    }
    return 1
}

proc downsize_cells {guard {rounds 4}} {
    set block [ord::get_db_block]
    set kept 0
    set tried 0
    for {set round 0} {$round < $rounds} {incr round} {
        # candidates, largest slack first
        set candidates {}
        foreach inst [get_cells *] {
            set name [get_full_name $inst]
            set db_inst [$block findInst $name]
            if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [$db_inst isFixed]} continue
            if {[string match clkbuf_* $name] || [string match *_clock* $name] || [string match *_balance* $name]} continue
            if {[string match input* $name] || [string match output* $name]} continue
            set master [get_property $inst ref_name]
            if {[regexp {^sg13g2_(s?dfrbp|slgcp|lgcp|dlygate|antenna|decap|fill|tie)} $master]} continue
            set smaller [smaller_master $master]
            if {$smaller eq ""} continue
            set pin [output_pin_of $inst]
            if {$pin eq "" || [get_property $pin is_clock] || [drives_macro $pin]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack < $guard + 0.2} continue
            lappend candidates [list $slack $inst $master $smaller $pin]
        }
        if {![llength $candidates]} break

        foreach candidate $candidates {
            lassign $candidate slack inst master smaller
            replace_cell $inst $smaller
        }
        incr tried [llength $candidates]

        # swaps that took too much go back, until none is left under the guard
        set swapped $candidates
        for {set check 0} {$check < 6} {incr check} {
            set back {}
            set left {}
            foreach candidate $swapped {
                lassign $candidate slack inst master smaller pin
                if {[output_ok $pin $guard $smaller]} {
                    lappend left $candidate
                } else {
                    lappend back $candidate
                }
            }
            if {![llength $back]} break
            foreach candidate $back {
                lassign $candidate slack inst master
                replace_cell $inst $master
            }
            set swapped $left
        }
        incr kept [llength $swapped]
        puts [format "downsizing round %d: %d cells tried, %d kept, worst setup slack %.3f ns" \
            $round [llength $candidates] [llength $swapped] [sta::worst_slack -max]]
        if {![llength $swapped]} break
    }
    puts "downsizing: $kept cells one drive strength down, guard band $guard ns"
    return $kept
}
