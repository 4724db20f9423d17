# Crosstalk measures of the layout stages

# Slews are the worst over a net's pins (its side as a victim) and over its drivers (as a neighbour).
# A window runs from the earliest arrival at any driver to the latest, over both edges. A driver that
# no clock reaches has none, and one that case analysis holds is marked constant.
proc arrival_range {pin} {
    set earliest ""
    set latest ""
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path $vertex $side]
            if {$path in {"" NULL}} continue
            set arrival [$path arrival]
            if {abs($arrival) > 1e-6} continue
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
    }
    list $earliest $latest
}

proc write_net_windows {channel {constants 1}} {
    # Arrivals are read from the timer's graph, so the search must have run first.
    with_output_to_variable ignored { report_worst_slack -max }
    with_output_to_variable ignored { report_worst_slack -min }

    # Pins that the AXI clock reaches
    # Windows count from the core clock's edges, and the AXI clock is asynchronous to it, so a net that
    # any AXI register or port reaches has no window that another net's could be compared with. The
    # search runs from those through nets and gates, and stops at registers, memories and partitions.
    set other {}
    set stops {}
    foreach cell [all_registers -cells] { dict set stops [get_full_name $cell] 1 }
    foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_* || ref_name == pdc_chan" *] {
        dict set stops [get_full_name $cell] 1
    }
    set frontier {}
    foreach port [get_ports -quiet {axi_clk axi_rst_n s_axi_*} -filter "direction == input"] {
        lappend frontier [sta::get_port_pin $port]
    }
    if {[llength [get_clocks -quiet axi_clk]]} {
        lappend frontier {*}[all_registers -clock axi_clk -output_pins]
    }
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set name [get_full_name $pin]
            if {[dict exists $other $name]} continue
            dict set other $name 1
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                if {[dict exists $other $load_name]} continue
                dict set other $load_name 1
                set cell [get_cells -of_objects $load]
                if {[dict exists $stops [get_full_name $cell]]} continue
                lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
            }
        }
        set frontier $next
    }

    set count 0
    foreach net [get_nets -hierarchical *] {
        set worst 0.0
        set driven 0.0
        set earliest ""
        set latest ""
        set constant 0
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
            lappend drivers [sta::get_port_pin $port]
        }
        set clocked_apart 0
        foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
            if {[dict exists $other [get_full_name $pin]]} { set clocked_apart 1 }
        }
        foreach pin $drivers {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $driven} { set driven $slew }
            lassign [arrival_range $pin] first last
            if {$first ne "" && ($earliest eq "" || $first < $earliest)} { set earliest $first }
            if {$last ne "" && ($latest eq "" || $last > $latest)} { set latest $last }
            if {$constants && [sta::pin_sim_logic_value $pin] in {0 1}} { set constant 1 }
        }
        if {$earliest eq ""} {
            set window "-\t-"
        } else {
            set window [format "%.6f\t%.6f" [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
        }
        puts $channel "net\t[get_full_name $net]\t[format %.6f $worst]\t[format %.6f $driven]\t$window\t$constant\t$clocked_apart"
        incr count
    }
    puts $channel "period\t[format %.6f [get_property [get_clocks clk] period]]"
    puts $channel "nets\t$count"
}

# Extraction under the crosstalk bound, in place of the grounded one that extract_for_timing read
# Late arrivals see each coupling twice (three times where the victim is over twice as slow as its
# neighbour) and early ones not at all, so the session switches to on-chip variation, in which each
# side keeps its own parasitics.
proc read_crosstalk_bound {name} {
    set file [open $::build/${name}_nets.txt w]
    write_net_windows $file 0
    close $file
    set_operating_conditions -analysis_type on_chip_variation
    foreach corner $::timing_corners {
        exec python3 scripts/xtalk.py --rewrite $::build/${name}_$corner.spef --windows $::build/${name}_nets.txt \
            --late $::build/${name}_${corner}_late.spef --early $::build/${name}_${corner}_early.spef
        set option [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$option -max $::build/${name}_${corner}_late.spef
        read_spef {*}$option -min $::build/${name}_${corner}_early.spef
    }
}

# Back to the grounded extraction that extract_for_timing wrote, on both sides
proc read_grounded {name} {
    foreach corner $::timing_corners {
        set option [expr {[llength $::timing_corners] > 1 ? [list -corner $corner] : {}}]
        read_spef {*}$option -max $::build/${name}_$corner.spef
        read_spef {*}$option -min $::build/${name}_$corner.spef
    }
}

# Nets that no timing check sees
# The nets into reset and set pins, clock gate enables and scan enables, followed back through buffers
# and inverters, and the test_mode tree from its port. Without the enables, only the nets that no data
# path shares.
proc quiet_nets {{enables 1}} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set gate [string match sg13g2_*lgcp* $master]
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set name [[$pin getMTerm] getName]
            if {$name in {RESET_B SET_B SCE} || ($enables && $gate && $name eq "GATE")} {
                dict set nets [[$pin getNet] getName] [$pin getNet]
            }
        }
    }
    set port [$block findBTerm test_mode]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set front [list [$port getNet]]
        while {[llength $front]} {
            set front [lassign $front net]
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} continue
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
                }
            }
        }
    }

    # Back through the buffers and inverters that drive them
    set front [dict values $nets]
    while {[llength $front]} {
        set front [lassign $front net]
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![dict exists $nets [[$input getNet] getName]]} {
                    dict set nets [[$input getNet] getName] [$input getNet]
                    lappend front [$input getNet]
                }
            }
        }
    }
    return $nets
}

# Drivers of the nets that no timing check sees
# A glitch on a reset, a clock gate's enable or the scan_en and test_mode trees can change state, and
# the glitch that a neighbour couples onto such a net grows with its driver's holding resistance. So
# every buffer and inverter that drives one is sized to the given drive, and any wiring of its nets is
# taken up for routing again. It runs on the global routes, because sized after the routed repair the
# partition's rerouted nets cost a data path 0.5 ns under the bound.
proc strengthen_quiet_drivers {{drive 16}} {
    set block [ord::get_db_block]
    set nets [quiet_nets]

    set sized 0
    set rewired [dict create]
    foreach net [dict values $nets] {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] || $size >= $drive} continue
            # The scan_en and test_mode trees are held against the repairs, and a held cell takes no new master.
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$drive]
            $inst setDoNotTouch $held
            incr sized
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    dict set rewired [[$other getNet] getName] [$other getNet]
                }
            }
        }
    }
    foreach net [dict values $rewired] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "quiet nets: [dict size $nets], drivers sized to $drive: $sized, nets to route again: [dict size $rewired]"
}

# Wire length of the nets that no timing check sees
# Behind a strong driver a long quiet net still takes a glitch at its far end, through the resistance
# of its own wire. The design repair bounds the wire length of these nets alone, with every other
# signal net held for the call.
proc bound_quiet_wires {length} {
    set block [ord::get_db_block]
    set nets [quiet_nets 0]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [llength [$block getInsts]]
    repair_design -max_wire_length $length
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "quiet nets: [dict size $nets], repeaters for a wire length of $length um: [expr {[llength [$block getInsts]] - $before}]"
}
