# Functional ECO on the routed top: new cones in free space, every start cell held in place

source flow/common.tcl
set eco $::env(ECO)
set start $build/final.odb
set build build/${level}_$eco
set ::clock_tree_built 1

read_db $start
read_timing_views {slow fast}
read_constraints
set_propagated_clock [all_clocks]
routing_layers
set db [ord::get_db]
set block [ord::get_db_block]

# Start cells with their placement status and hold, and the held nets
set start_status [dict create]
set start_held [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    dict set start_held [$inst getName] [$inst isDoNotTouch]
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
    }
}

# Plain fill goes, the LOCKED decap and the fixed spare cells stay
source flow/decap.tcl
set decap_start [count_decap $block]
puts "fill removed: [remove_plain_fill $block], decap kept: $decap_start"
global_route -start_incremental

# Supply connections of new cells and fill, as the power grid stage makes them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Patch from the resynthesized netlist
source $build/patch.tcl

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# Nets of the copied cones, and the start nets at their leaves
set nets [dict create]
set added {}
set moved [dict create]
foreach endpoint $eco_endpoints {
    dict set moved [[$block findInst [lindex $endpoint 0]] getName]/[lindex $endpoint 1] 1
}
# A register or a reused net feeds the new cells through a buffer of its own, so that its start net
# gains one load only
proc feed {source name} {
    set net [odb::dbNet_create $::block $name]
    set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] ${name}_buffer]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    lappend ::added $buffer
    touch $source
    return $net
}

foreach leaf $eco_leaves {
    lassign $leaf name kind object pin
    if {$kind eq "pin"} {
        set inst [$block findInst $object]
        if {$inst eq "NULL"} {
            error "leaf register $object is not in the start database"
        }
        set iterm [$inst findITerm $pin]
        set source [$iterm getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block ${name}_source]
            $iterm connect $source
        }
        set net [feed $source $name]
    } elseif {$kind eq "net"} {
        set source [$block findNet $object]
        if {$source eq "NULL"} {
            error "reused net $object is not in the start database"
        }

        # A net that only fed the moved endpoints is taken over whole
        set others 0
        foreach iterm [$source getITerms] {
            set reader [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && ![dict exists $moved $reader]
                    && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                incr others
            }
        }
        if {$others == 0} {
            dict set nets $name $source
            touch $source
            continue
        }
        set net [feed $source $name]
    } else {
        # An input port is read behind its buffer, as the rest of the top reads it
        set net [[$block findBTerm $object] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
    }
    dict set nets $name $net
    touch $net
}

foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin name} $connections {
        if {![dict exists $nets $name]} {
            dict set nets $name [odb::dbNet_create $block $name]
        }
        [$inst findITerm $pin] connect [dict get $nets $name]
    }
}

# Endpoints move to the new cones, and what drove them before is swept if nothing else reads it
set orphans {}
foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name pin name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $name]
    touch [dict get $nets $name]
    if {$old ne "NULL"} {
        lappend orphans [$old getName]
    }
}

proc readers {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_gate {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} {
        return 0
    }
    return [expr {![string match {sg13g2_*df*} [$master getName]] && ![string match {sg13g2_*lgcp*} [$master getName]]}]
}

set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans 0]]
    set orphans [lrange $orphans 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[readers $net] > 0} {
        # Antenna diodes alone keep no net alive
        set live 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                set live 1
            }
        }
        if {$live || [llength [$net getBTerms]]} {
            continue
        }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    set gates [lmap inst $drivers {expr {[is_gate $inst] ? $inst : [continue]}}]
    if {[llength $gates] != [llength $drivers]} {
        continue
    }
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend orphans [$input getName]
                touch $input
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
}
set removed [lsort -unique $removed]
puts "cells added: [llength $added], removed: [llength $removed]"

# Places of the new cells
# Each new cell starts at the mean place of the cells it connects, the new ones found by repeated
# averaging, and the legalizer then moves only the new cells into free sites.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
foreach inst $added {
    set neighbours {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        # An input is placed towards its driver, an output towards its loads
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isOutputSignal] != [$iterm isOutputSignal]} {
                lappend neighbours [$other getInst]
            }
        }
    }
    dict set placed [$inst getName] [list $inst [lsort -unique $neighbours]]
}
set position [dict create]
for {set round 0} {$round < 200} {incr round} {
    foreach {name entry} $placed {
        lassign $entry inst neighbours
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other $neighbours {
            set other_name [$other getName]
            if {[dict exists $placed $other_name]} {
                if {![dict exists $position $other_name]} continue
                lassign [dict get $position $other_name] x y
            } else {
                lassign [center $other] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        if {$count} {
            dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
check_placement

# Repair of the new logic on placement estimates
# Start cells and every start net that the patch did not touch are held by dont_touch, so that
# only new cells are sized and buffers go only on new or touched nets.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![string match ${eco_prefix}* [$net getName]]
            && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
# The start nets keep the parasitics extracted from the start layout, and new nets take estimates
estimate_parasitics -placement
foreach corner $::timing_corners {
    read_spef -corner $corner [file rootname $start]_$corner.spef
}
report_timing placed_before_repair
repair_design
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement
estimate_parasitics -placement
report_timing placed
save_stage placed
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
    exit
}

# Routing of the changed nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair of the changed paths on extracted wires
extract_for_timing routed
read_constraints
set_propagated_clock [all_clocks]
report_timing routed_before_repair
global_route -start_incremental
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
save_stage routed

# Start cells go back to their own status and hold
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
        $inst setDoNotTouch [dict get $start_held $name]
    }
}
foreach net [$block getNets] {
    $net setDoNotTouch [expr {[$net getName] in $held_nets}]
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
if {[count_decap $block] != $decap_start} {
    error "decap: [count_decap $block] after the change, $decap_start at its start"
}
detailed_route -check_only -output_drc $build/final_drc.rpt
check_antennas -report_file $build/final_antenna.rpt

# Record of the change
set file [open $build/changes.txt w]
puts $file "cells added by the patch: [llength $added]"
puts $file "cells removed: [llength $removed]"
foreach name $removed {
    puts $file "removed $name"
}
close $file

save_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

extract_for_timing final
read_constraints
set_propagated_clock [all_clocks]
report_timing final
