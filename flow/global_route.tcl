# Global routing with antenna repair

source flow/common.tcl

# Repair targets for the crosstalk bound (flow/common.tcl)
set repair_max_slew 0.5
set estimate_cap_factor 2.0

set ::clock_tree_built 1
load_stage cts {slow fast}
read_constraints
read_route_wire_values
set_propagated_clock [all_clocks]
routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Antenna diodes at the partitions
# The partition's abstract carries no antenna areas, so the router cannot see the gates behind its
# inputs or the wire inside it behind its outputs. A diode goes beside each partition input pin,
# outside the keep-out, and beside each top gate that a partition output drives.
if {$level eq "pdc_top"} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach partition [$block getInsts] {
        if {[[$partition getMaster] getName] ne "pdc_chan"} continue
        set box [$partition getBBox]
        foreach pin [$partition getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
            set places {}
            if {[$pin isInputSignal]} {
                set pin_box [$pin getBBox]
                set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set y [expr {[$pin_box yMin] <= [$box yMin] + $dbu ? [$box yMin] - 12 * $dbu : [$box yMax] + 12 * $dbu}]
                lappend places [list $x $y]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$partition getMaster]} {
                        lappend places [[$load getInst] getLocation]
                    }
                }
            }
            foreach place $places {
                set cell [odb::dbInst_create $block $diode antenna_[incr count]]
                $cell setLocation {*}$place
                $cell setPlacementStatus PLACED
                [$cell findITerm A] connect $net
            }
        }
    }
    puts "antenna diodes at the partitions: $count"
    global_connect
    detailed_placement
    check_placement
}

# Spacing of the top's quiet nets
# The nets that no timing check sees (resets, scan_en, test_mode and the clock gate enables) are
# routed at twice the spacing, which keeps the neighbours that couple glitches into them further off.
# At the top this takes the place of the strong drivers that the partition gets below.
if {$level eq "pdc_top"} {
    source flow/crosstalk.tcl
    create_ndr -name quiet_spacing -spacing *2
    set spaced 0
    foreach net [dict values [quiet_nets 1]] {
        assign_ndr -ndr quiet_spacing -net [$net getName]
        incr spaced
    }
    puts "quiet nets at twice the spacing: $spaced"
}

# Global routing
global_route -congestion_report_file $build/grt_congestion.rpt
estimate_parasitics -global_routing
report_timing grt_before_repair

# Repair on global routes, with the changed nets routed again
# The memories' address nets run to both lanes' macros and read over their 0.6 ns slew limit once
# they have routes. The design repair buffers them first, and the buffers that now drive memory
# inputs are kept, since the setup repair would take them out again. Cells with setup slack to spare
# are then taken down a size, and the design repair runs once more behind them. In the partition the
# drivers of the nets that no timing check sees are sized up after that, so that no later step takes
# them down and detailed routing and its repair under the crosstalk bound see them as they stay. At
# the top some 1,600 such drivers at a drive of 16 crowded the reference selection's logic, which then
# missed the bound by 0.36 ns, so the top relies on the spacing above and its bounded wires.
global_route -start_incremental
repair_design
set kept 0
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_property $driver instance]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            set_dont_touch $inst
            incr kept
        }
    }
}
puts "memory inputs: $kept buffers kept"
repair_timing -setup
repair_timing -hold -hold_margin 0.10
source flow/downsize.tcl
downsize_cells 0.3
repair_design
source flow/crosstalk.tcl
if {$level ne "pdc_top"} { strengthen_quiet_drivers }
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental

# Antennas
# The repair places its diodes and routes their nets itself.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/grt_antenna.rpt
check_placement
save_stage grt

estimate_parasitics -global_routing
report_timing grt
