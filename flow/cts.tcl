# Clock trees, memory clock branches and timing repair on propagated clocks

source flow/common.tcl

# Repair targets for the crosstalk bound (flow/common.tcl)
set repair_max_slew 0.5
set estimate_cap_factor 2.0

load_stage placed {slow fast}
read_constraints
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

# Trees
# IHP's Liberty limits every output to a fanout of 8, clock nets included, so a leaf cluster takes no
# more. The slew aim at the slow corner keeps the clock pins under 150 ps at the typical one (0.15 ns
# gave 89 ps in release 2.2, 0.20 ns about 120 ps in the partition and 136 ps at the top). At the top
# the tree takes the partitions' insertion delay from their timing views.
clock_tree_synthesis -sink_clustering_size 8 -max_slew 0.20
estimate_parasitics -placement

# Mean late arrival at a list of clock pins, at the slow corner
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Memory clock branches
# Each memory's read data goes into registers beside it that must catch it under 1 ns after the macro's
# 6.6 ns clock-to-output, and its inputs need 0.85 ns of hold. So each memory is clocked about 0.8 ns
# ahead of its read registers: a buffer beside its clock pins is fed from the first tree net, counted
# from the leaf, whose arrival leaves that lead, up to the clock port's own net. Only nets of the
# tree's own polarity qualify. At 7.143 ns the read needs a lead of at least 0.7 ns (register setup
# of 0.30 to 0.36 ns at these slews) and the macros' input hold 0.55 ns, so a shorter lead stops the
# stage. The top aims at 1.0 ns, because its later repairs took a lead of 0.8 ns down to 0.53 ns.
set memory_lead [expr {$level eq "pdc_top" ? 1.0 : 0.8}]
set memory_lead_min 0.7
foreach memory [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$memory getMaster] getName]]} continue
    set name [$memory getName]
    set clock_pins [lmap pin {A_CLK B_CLK} {$memory findITerm $pin}]
    set readers {}
    foreach pin [$memory getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend readers [get_pins "[[$load getInst] getName]/CLK"]
            }
        }
    }
    set readers [lsort -unique $readers]
    set target [expr {[mean_arrival $readers] - $memory_lead}]

    # Tree nets from the memory's leaf net up to the root, with the arrival at their drivers
    set candidates {}
    set net [[lindex $clock_pins 0] getNet]
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            if {!$inverted && [llength [$net getBTerms]] > 0} {
                lappend candidates [list $net 0.0]
            }
            break
        }
        if {!$inverted} {
            lappend candidates [list $net [get_property [pin_of $driver] arrival_max_rise]]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [$input getNet]
    }

    # Both clock pins go onto the first one's leaf net, whichever leaves the tree gave them.
    set leaf [[lindex $clock_pins 0] getNet]
    [lindex $clock_pins 1] disconnect
    [lindex $clock_pins 1] connect $leaf

    set box [[lindex $clock_pins 0] getBBox]
    set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
    set y [expr {[$memory getOrient] eq "MX" ? $y + 12.0 : $y - 12.0}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $clock_pins {pin_of $pin}] \
        -location [list $x $y] -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_clock \
        -net_name [regsub -all {[^A-Za-z0-9_]} $name _]_clock]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]

    # Move up the tree until the lead is reached. Where the wire from the tree's upper levels leaves too
    # little, a larger buffer is tried, beside the memory and halfway along the wire.
    set instance [$block findInst [get_full_name $buffer]]
    set near [$instance getLocation]
    set best {}
    set reached 0
    foreach cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        replace_cell $buffer $cell
        foreach candidate $candidates {
            lassign $candidate net
            $input disconnect
            $input connect $net
            set places [list $near]
            set source [driver_of $net]
            if {$source ne "" && $cell ne "sg13g2_buf_4"} {
                lassign [[$source getInst] getLocation] source_x source_y
                lappend places [list [expr {([lindex $near 0] + $source_x) / 2}] [expr {([lindex $near 1] + $source_y) / 2}]]
            }
            foreach place $places {
                $instance setLocation {*}$place
                estimate_parasitics -placement
                set arrival [get_property [lindex [lmap pin $clock_pins {pin_of $pin}] 0] arrival_max_rise]
                puts [format "  %s %s from %s at %s: %.3f ns" $name $cell [$net getName] $place $arrival]
                if {$best eq "" || $arrival < [lindex $best 0]} {
                    set best [list $arrival $cell $net $place]
                }
                if {$arrival <= $target + 0.05} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {$reached} break
    }
    lassign $best arrival cell net place
    $instance setLocation {*}$place
    replace_cell $buffer $cell
    $input disconnect
    $input connect $net
    puts [format "%s: read registers at %.3f ns, memory clock at %.3f ns (lead %.3f ns) from %s by %s" \
        $name [expr {$target + $memory_lead}] $arrival [expr {$target + $memory_lead - $arrival}] [$net getName] $cell]
    if {$target + $memory_lead - $arrival < $memory_lead_min} {
        error "$name: the memory clock leads its read registers by less than $memory_lead_min ns"
    }
}
detailed_placement

# Clock of the AXI slave
# axi_clk rises with clk at the pins, and its registers exchange data with the core registers in both
# directions, so the shorter of the two trees is delayed at its root until the mean arrivals agree.
if {$level eq "pdc_top"} {
    proc own_registers {clock} {
        lmap pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : $pin}
        }
    }
    set core_pins [own_registers clk]
    set axi_pins [own_registers axi_clk]
    for {set step 0} {$step < 8} {incr step} {
        set gap [expr {[mean_arrival $core_pins] - [mean_arrival $axi_pins]}]
        puts [format "clock arrivals: clk %.3f ns, axi_clk %.3f ns" [mean_arrival $core_pins] [mean_arrival $axi_pins]]
        if {abs($gap) < 0.06} break
        set late [expr {$gap > 0 ? "axi_clk" : "clk"}]
        set root [get_nets -of_objects [get_ports $late]]
        set cell [expr {abs($gap) > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        insert_buffer -buffer_cell $cell -net $root -buffer_name ${late}_balance -net_name ${late}_balance
        detailed_placement
        estimate_parasitics -placement
    }
}

# Timing repair on the built tree
# Port budgets count from the mean clock arrival, so the constraints are read again now that there is
# a tree. Hold is repaired at the fast corner. Every hold repair of the flow aims at 0.10 ns, since
# layouts aimed at 0.05 ns gave the top 0.077 to 0.089 ns of hold at sign-off.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.10

# Cells with setup slack to spare are taken down a size, and slews and hold are repaired again
# after them.
source flow/downsize.tcl
downsize_cells 0.3
repair_design
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement
save_stage cts

# Reports, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_clock_latency > $build/cts_clock.rpt
report_clock_skew >> $build/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $build/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded -digits 3 > $build/cts_hold.rpt
report_worst_slack -max > $build/cts_summary.rpt
report_tns >> $build/cts_summary.rpt
report_worst_slack -min >> $build/cts_summary.rpt
report_tns -min >> $build/cts_summary.rpt
report_design_area >> $build/cts_summary.rpt
