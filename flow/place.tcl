# Placement: global placement before the scan chains are stitched, detailed placement after

source flow/common.tcl

# Repair targets for the crosstalk bound (flow/common.tcl)
set repair_max_slew 0.5
set estimate_cap_factor 2.0

set step $::env(PLACE_STEP)

if {$step eq "global"} {
    load_stage pdn
    read_constraints

    # Port buffers
    # Every port that switches gets a buffer of its own between it and the logic. The scan outputs get
    # theirs too, and the stitcher hands each one to the last flop of its chain.
    buffer_ports -inputs -outputs

    # Memory read registers
    # Each memory's read data goes straight into a register, which is held to a 12 um strip in front of
    # the memory's pins, because the macro's 6.6 ns clock-to-output leaves under 1 ns for the wire.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {10 * $dbu}]
    set depth [expr {12 * $dbu}]
    foreach memory [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} continue
        set readers {}
        foreach pin [$memory getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            foreach load [[$pin getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    lappend readers [$load getInst]
                }
            }
        }
        if {![llength $readers]} continue
        set box [$memory getBBox]
        if {[$memory getOrient] eq "MX"} {
            set y1 [expr {[$box yMax] + $halo}]
        } else {
            set y1 [expr {[$box yMin] - $halo - $depth}]
        }
        set name [regsub -all {[^A-Za-z0-9_]} [$memory getName] _]_readers
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region [$box xMin] $y1 [$box xMax] [expr {$y1 + $depth}]
        set group [odb::dbGroup_create $region $name]
        foreach reader [lsort -unique $readers] {
            $group addInst $reader
        }
        puts "[$memory getName]: [llength [lsort -unique $readers]] read registers in front of its pins"
    }
    # The partition's cells are packed at a density of 0.95, which shortens its wires and so the
    # capacitance that they switch. The top's cells stay at 0.65 round its channels.
    set_routing_layers -signal Metal2-Metal5
    set density [expr {$level eq "pdc_chan" ? 0.95 : 0.65}]
    global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 -density $density
    save_stage global
} else {
    load_stage spares
    read_constraints
    set_routing_layers -signal Metal2-Metal5

    # Partition input branches
    # A top net that feeds several partitions gets a buffer of its own beside each partition's pin, so
    # that the trunk from the west register ends on four buffer inputs in the spine. Left to itself,
    # the repair drove the two north copies through one sg13g2_buf_1 on 0.46 pF, which cost in_valid
    # 2.4 ns. The repairs would take these buffers out again, so they are kept as placed.
    if {$level eq "pdc_top"} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set shared {}
        foreach net [$block getNets] {
            set loads {}
            foreach pin [$net getITerms] {
                set port [[$pin getMTerm] getName]
                if {[[[$pin getInst] getMaster] getName] ne "pdc_chan" || ![$pin isInputSignal]} continue
                if {![string match in_* $port] && ![string match cfg_* $port]} continue
                dict lappend loads [[$pin getInst] getName] $pin
            }
            if {[dict size $loads] > 1} {
                lappend shared $loads
            }
        }
        set branches 0
        foreach loads $shared {
            dict for {name pins} $loads {
                set pin [lindex $pins 0]
                set edge [[$pin getInst] getBBox]
                set pin_box [$pin getBBox]
                set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
                if {[$pin_box yMin] <= [$edge yMin] + $dbu} {
                    set y [expr {[$edge yMin] / double($dbu) - 20.0}]
                } else {
                    set y [expr {[$edge yMax] / double($dbu) + 20.0}]
                }
                set label [regsub -all {[^A-Za-z0-9_]} "${name}_[[$pin getMTerm] getName]" _]
                set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lmap one $pins {sta::db_to_sta_pin $one}] \
                    -location [list $x $y] -buffer_name ${label}_branch -net_name ${label}_branch]
                set_dont_touch $buffer
                incr branches
            }
        }
        puts "partition input branches: $branches"
        detailed_placement
    }

    # Scan enable and test mode
    # Both modes hold scan_en and test_mode by case analysis, which hides their nets from the repair.
    # The analysis is lifted while the design is repaired, so that scan_en, with a load at every flop,
    # gets its buffer tree. Its slews are met with a margin here, because no later repair touches it.
    # The margins are 10 % on slew and load, since the later repairs see every net again on routed
    # wires. The memories' inputs have a slew limit of 0.6 ns that routing alone can break, so they
    # keep the 30 % of earlier releases: the driver of a memory input whose slew is above 0.42 ns is
    # taken one drive strength up until it is under.
    estimate_parasitics -placement
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 10 -cap_margin 10

    # Wire length of the top's quiet nets
    # The top's scan_en and reset leaves ran up to a millimetre along the spine beside its busiest
    # buses, where even a driver of 16 left glitches of half the supply at their far ends. Their wires
    # are bounded to 250 um. The partition's longest quiet nets (440 um) meet the glitch threshold
    # without.
    if {$level eq "pdc_top"} {
        source flow/crosstalk.tcl
        bound_quiet_wires 250
    }

    set memory_inputs [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]
    set upsized 0
    for {set round 0} {$round < 3} {incr round} {
        set slow_inputs 0
        foreach pin $memory_inputs {
            if {[get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= 0.42} continue
            incr slow_inputs
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                set inst [get_property $driver instance]
                if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [get_property $inst ref_name] -> family drive]} {
                    foreach larger {2 4 8 16} {
                        if {$larger > $drive && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
                            replace_cell $inst ${family}_$larger
                            incr upsized
                            break
                        }
                    }
                }
            }
        }
        if {!$slow_inputs} break
        estimate_parasitics -placement
    }
    puts "memory inputs: $upsized drivers sized up, $slow_inputs inputs still over 0.42 ns"
    read_constraints

    # Under case analysis the later repairs see no use in these buffers and would take them out, so
    # the trees are kept as built. Their wires are therefore only ever judged on the placement's
    # estimate, and one sg13g2_buf_1 of the top's tree came out of routing on 0.45 pF with 3.3 ns of
    # slew, so every buffer and inverter of the trees is sized up to the drive of 4.
    set block [ord::get_db_block]
    set stronger [dict create buf [[ord::get_db] findMaster sg13g2_buf_4] inv [[ord::get_db] findMaster sg13g2_inv_4]]
    foreach port {scan_en test_mode} {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    if {[regexp {^sg13g2_(buf|inv)_[12]$} [[$inst getMaster] getName] -> kind]} {
                        $inst swapMaster [dict get $stronger $kind]
                    }
                    $inst setDoNotTouch 1
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
    }
    repair_timing -setup
    detailed_placement
    check_placement
    save_stage placed

    # Reports at the slow corner, with ideal clocks
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $build/placed_setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $build/placed_hold.rpt
    report_worst_slack -max > $build/placed_summary.rpt
    report_tns >> $build/placed_summary.rpt
    report_design_area >> $build/placed_summary.rpt
    report_failing_paths -format tsv -max_count 200 -file $build/placed_failing.tsv

    # Congestion estimate by global routing
    routing_layers
    global_route -allow_congestion -congestion_report_file $build/placed_congestion.rpt
}
