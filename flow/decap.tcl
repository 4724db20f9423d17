# Decoupling capacitance in the whitespace that the routed repair has left
#
# Decap is the last placement change of a level. Every gap in the rows takes the kit's decap cells
# where it lies within 10 um of a clock buffer, a clock gate or a register of a conjugate product or
# a CORDIC, and half of each gap elsewhere; plain fill takes what is left after routing. The cells
# are LOCKED, so that no later stage moves or removes them. A decap cell's supply shapes reach far
# into its own Metal1, so the signal wires that have Metal1 or Via1 over a new decap lose their
# wiring and are routed again, with no further placement.

proc decap_targets {block} {
    set targets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        set hot [expr {[regexp {u_product|u_cordic} $name] || [string match sg13g2_*lgcp* [$master getName]]}]
        if {!$hot} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set hot 1
                    break
                }
            }
        }
        if {$hot} {
            set box [$inst getBBox]
            lappend targets [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $targets
}

# Whether a rectangle meets any of a list
proc inside {rects rect} {
    lassign $rect ax0 ay0 ax1 ay1
    foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$ax0 <= $x1 && $x0 <= $ax1 && $ay0 <= $y1 && $y0 <= $ay1} {
            return 1
        }
    }
    return 0
}

proc place_decap {block {reach_um 10.0} {bin_um 50.0}} {
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set decap8 [$db findMaster sg13g2_decap_8]
    set decap4 [$db findMaster sg13g2_decap_4]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set sites8 [expr {[$decap8 getWidth] / $site_width}]
    set sites4 [expr {[$decap4 getWidth] / $site_width}]
    set reach [expr {round($reach_um * $dbu)}]
    set bin [expr {round($bin_um * $dbu)}]

    # Targets in bins, each grown by the reach
    set targets [decap_targets $block]
    foreach t $targets {
        lassign $t x0 y0 x1 y1
        set x0 [expr {$x0 - $reach}]
        set y0 [expr {$y0 - $reach}]
        set x1 [expr {$x1 + $reach}]
        set y1 [expr {$y1 + $reach}]
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                lappend hot($i,$j) [list $x0 $y0 $x1 $y1]
            }
        }
    }

    # Occupied spans of each row
    set blocked {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
        set box [$inst getBBox]
        lappend used([$box yMin]) [list [$box xMin] [$box xMax]]
    }

    set count8 0
    set count4 0
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set top [$box yMax]
        set orient [$row getOrient]
        # Rows that macros cut share their height, so only the spans over this row count
        set spans {}
        if {[info exists used($y)]} {
            foreach span [lsort -integer -index 0 $used($y)] {
                if {[lindex $span 1] > [$box xMin] && [lindex $span 0] < [$box xMax]} {
                    lappend spans $span
                }
            }
        }
        lappend spans [list [$box xMax] [$box xMax]]
        set x [$box xMin]
        foreach span $spans {
            lassign $span a b
            set other 0
            while {$x + $sites4 * $site_width <= $a} {
                set mid_x [expr {$x + $sites4 * $site_width / 2}]
                set mid_y [expr {($y + $top) / 2}]
                if {[inside $blocked [list $x $y [expr {$x + $sites4 * $site_width}] $top]]} {
                    set x [expr {$x + $site_width}]
                    continue
                }
                set key "[expr {$mid_x / $bin}],[expr {$mid_y / $bin}]"
                set near [expr {[info exists hot($key)] && [inside $hot($key) [list $mid_x $mid_y $mid_x $mid_y]]}]
                # Near a target the whole gap takes decap, elsewhere every other slot of four sites
                set master ""
                if {$near && $x + $sites8 * $site_width <= $a} {
                    set master $decap8
                    incr count8
                } elseif {$near || !$other} {
                    set master $decap4
                    incr count4
                }
                set other [expr {!$near && !$other}]
                if {$master eq ""} {
                    set x [expr {$x + $sites4 * $site_width}]
                    continue
                }
                set inst [odb::dbInst_create $block $master [format "decap_%06d" $index]]
                incr index
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus LOCKED
                set x [expr {$x + [$master getWidth]}]
            }
            set x [expr {max($x, $b)}]
        }
    }
    global_connect
    puts [format "decap: %d sg13g2_decap_8 and %d sg13g2_decap_4 beside %d targets" $count8 $count4 [llength $targets]]
    return [expr {$count8 + $count4}]
}

# Signal nets with Metal1 or Via1 over a decap cell
proc nets_over_decap {block {bloat_um 0.3}} {
    set dbu [$block getDbUnitsPerMicron]
    set bloat [expr {round($bloat_um * $dbu)}]
    set bin [expr {20 * $dbu}]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set r [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
        for {set i [expr {[lindex $r 0] / $bin}]} {$i <= [lindex $r 2] / $bin} {incr i} {
            for {set j [expr {[lindex $r 1] / $bin}]} {$j <= [lindex $r 3] / $bin} {incr j} {
                lappend decaps($i,$j) $r
            }
        }
    }
    set found {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        set hit 0
        while {!$hit && [$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
            } elseif {[[$shape getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set key "[expr {(($x0 + $x1) / 2) / $bin}],[expr {(($y0 + $y1) / 2) / $bin}]"
            if {![info exists decaps($key)]} continue
            foreach r $decaps($key) {
                lassign $r a0 b0 a1 b1
                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

proc count_decap {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            incr count
            if {[$inst getPlacementStatus] ne "LOCKED"} {
                error "decap [$inst getName] is [$inst getPlacementStatus], not LOCKED"
            }
        }
    }
    return $count
}

# Plain fill out of a routed level, the LOCKED decap and the fixed spares kept. The stock
# remove_fillers would take the decap too, since both are CORE SPACER cells.
proc remove_plain_fill {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}
