# Constraints of one level, mode and corner, with the port budgets' clock reference as numbers

source scripts/handoff_common.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $threads

read_corner_liberty $level $corner
read_level_layout $level
read_parasitics $work/${level}_def_$corner.spef

# Early and late arrival of the clock's rising edge at a pin, in ns
proc rising_arrival {pin clock} {
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    list $early $late
}

# Clock sinks of the level's own registers
# Memories and partitions are left out, and so is any register that drives a clock (a divider). The
# figure is defined for flops that the clock's rising edge reaches uninverted. Every register of this
# design is one, and any other kind stops the script, because its arrival would be misread.
proc clock_sinks {clock} {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set rising($pin) 1
    }
    set sinks {}
    set refused {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set drives_clock 1 }
        }
        if {$drives_clock} continue
        if {![info exists rising($pin)] || [get_property $pin arrival_max_rise] >= [get_property $pin arrival_max_fall]} {
            lappend refused [get_full_name $pin]
            continue
        }
        lappend sinks $pin
    }
    if {[llength $refused]} {
        error "$clock: [llength $refused] registers are not rising-edge flops on an uninverted clock, such as [lindex $refused 0]"
    }
    if {![llength $sinks]} {
        error "$clock reaches no register of $::level"
    }
    return $sinks
}

# Mean arrival, midway between early and late at each register, and the register nearest it
proc measure_clock {clock} {
    foreach other [all_clocks] {
        if {![get_property $other is_virtual]} { set_propagated_clock $other }
    }
    set times {}
    foreach pin [clock_sinks $clock] {
        lassign [rising_arrival $pin $clock] early late
        lappend times [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $early $late]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 1 }]] / [llength $times]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap time $times {
        list [expr {abs([lindex $time 1] - $mean)}] {*}$time
    }]]]
    lassign [lindex $ranked 0] offset pin middle early late
    dict set ::figures $clock [dict create mean $mean count [llength $times] pin $pin early $early late $late]
    return $pin
}

# Sign-off's helper names the clock and the register clock pin nearest the mean arrival. This one
# returns the same words, and the port delays below put that pin's arrival in its place.
proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin [measure_clock $clock]
}

# Port delays with a reference pin
# The timer counts such a delay from the pin's clock arrival, the late one for -max and the early one
# for -min, so that arrival is added to an input delay and taken off an output delay.
proc resolved_delay {command sign arguments} {
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} {
        return [uplevel #0 [list ::resolve::$command {*}$arguments]]
    }
    set pin [lindex $arguments $at+1]
    set arguments [lreplace $arguments $at $at+1]
    set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
    if {"-clock_fall" in $arguments || ![dict exists $::figures $clock] || [dict get $::figures $clock pin] ne $pin} {
        error "$command: no resolved arrival for -reference_pin $pin"
    }

    # The delay is the first word that is neither an option nor an option's value.
    set position -1
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-clock -reference_pin}} {
            incr index
        } elseif {![string match -* $word]} {
            set position $index
            break
        }
    }
    set delay [lindex $arguments $position]

    set sides [lmap side {-max -min} { if {$side in $arguments} { set side } else continue }]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    foreach side $sides {
        set arrival [dict get $::figures $clock [expr {$side eq "-max" ? "late" : "early"}]]
        set words [lreplace $arguments $position $position [format %.6f [expr {$delay + $sign * $arrival}]]]
        if {$side ni $words} {
            set words [linsert $words 0 $side]
        }
        uplevel #0 [list ::resolve::$command {*}$words]
    }
}

namespace eval ::resolve {}
rename ::set_input_delay ::resolve::set_input_delay
rename ::set_output_delay ::resolve::set_output_delay
proc ::set_input_delay {args} { resolved_delay set_input_delay 1 $args }
proc ::set_output_delay {args} { resolved_delay set_output_delay -1 $args }

# Constraints
# They source sign-off's helper for at_mean_arrival, which is defined above, so that one file is
# passed over and every other one is read as it stands.
set ::figures {}
set ::clock_tree_built 1
rename ::source ::resolve::source
proc ::source {args} {
    if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} return
    uplevel 1 [list ::resolve::source {*}$args]
}
set source_sdc constraints/${level}_$mode.sdc
uplevel #0 [list source $source_sdc]
rename ::source {}
rename ::resolve::source ::source
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# Resolved file: a header, the figures, and what the timer holds
set part $work/${level}_${mode}_$corner.sdc.part
write_sdc -no_timestamp -digits 6 $part
set channel [open $part]
set body [read $channel]
close $channel
file delete $part
regsub {^#+\n# Created by write_sdc\n#+\n} $body {} body

set path $handoff/${level}_${mode}_$corner.sdc
set channel [open $path.part w]
puts $channel "# Generated by scripts/resolve_sdc.tcl from $source_sdc on $handoff/$level.def with its parasitics at the $corner corner; do not edit"
dict for {clock figure} $::figures {
    dict with figure {
        puts $channel [format "# %s: mean arrival %.6f ns at %d registers, nearest %s (early %.6f, late %.6f ns)" \
            $clock $mean $count $pin $early $late]
    }
}
puts $channel "# Input delays include the arrival at that register, late for -max and early for -min, and output delays have it taken off."
puts -nonewline $channel $body
close $channel
file rename -force $path.part $path
puts "wrote $path"
