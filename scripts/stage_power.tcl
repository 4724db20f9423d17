# Power of a saved layout stage at the typical corner, to judge a measure before routing
# make stage-power LEVEL=pdc_chan STAGE=grt [ACTIVITY=...] [POWER_DB=...] [POWER_SPEF=...]; POWER_DB
# reads another database of that stage.
#
# The activity of sign-off's workload run is set on every port and on every pin of a synthesized cell
# whose name the stage shares with that run's netlist, and the timer carries it through the rest
# (the flow's buffers, and gates that a new synthesis named otherwise). The log counts both.

source flow/common.tcl
set stage $::env(STAGE)
set corner typ
if {[info exists ::env(POWER_DB)]} {
    read_db $::env(POWER_DB)
    read_timing_views
} else {
    load_stage $stage
}
set ::clock_tree_built [expr {$stage ni {placed global spares stitched}}]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
# POWER_SPEF reads an extraction of the final stage instead, such as one that sees the fill.
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
} elseif {$stage in {grt final}} {
    read_route_wire_values
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# activity of the sources
# Sign-off gives transitions per second, and the timer's time unit is the nanosecond.
set channel [open $::env(POWER_ACTIVITY)]
set text [read $channel]
close $channel
namespace eval ::so {}
set sourced 0
foreach line [split $text \n] {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr sourced
    }
}
if {!$sourced} {
    error "no activity lines in $::env(POWER_ACTIVITY)"
}

set annotated 0
set missed 0
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
# With POWER_SOURCES=1 only registers, clock gates and macros take it, for a stage synthesized anew.
set sources_only [expr {[info exists ::env(POWER_SOURCES)] && $::env(POWER_SOURCES)}]

# Cells that the flow added are numbered afresh in every run, so a name of the run's netlist may
# stand for another cell here; their pins are left to the timer.
set added {^(clkbuf_|clkload|cts|hold|input|output|rebuffer|split|fanout|load_slew|max_cap|max_length|wire|repeater|remap|antenna|ANTENNA|spare_)|_branch|_clock|_balance}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set inst [get_property $pin instance]
    if {[regexp $added [get_full_name $inst]] || ($sources_only && !([get_property $inst is_sequential] \
            || [get_property $inst is_clock_gate] || [get_property $inst is_macro]))} {
        incr missed
        continue
    }
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    } else {
        incr missed
    }
}
puts "activity set on $annotated ports and pins, $missed pins left to the timer"

set out $::env(POWER_OUT)
report_power -digits 4 > $out
puts [exec cat $out]

# logic power, the total less the macros
set macro 0.0
set total 0.0
foreach line [split [exec cat $out] \n] {
    if {[regexp {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set macro $value }
    if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} { set total $value }
}
set logic [format "logic power %.4f mW (total %.4f, macros %.4f)" [expr {($total - $macro) * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}]]
puts $logic
set channel [open $out a]
puts $channel $logic
close $channel
