# Spare cell groups, created after the scan chains are stitched and fixed where they stand
#
# Each group holds the gates that the synthesized netlist of its level uses most, at their commonest
# drive, and two scan flops of the kind every register uses, so that a later metal-only change finds
# logic within reach anywhere in the placeable area. Every input is tied through the group's own tie
# cells and every output is left open. The flops are on no chain and on no clock tree.

source flow/common.tcl
load_stage stitched

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Groups and their mix
# The mix follows the synthesized netlists' cell counts (doc/plan.rst); the partition maps its
# multiplexers to mux2_2, the top to mux2_1. The cells stand in one row, one site apart, each tie
# cell ahead of the eight inputs it holds: low for the flops (in reset, clock low), the inverters,
# NOR2, XOR2 and the buffer, high for NAND2, AOI21 and MUX2, so that both levels are at hand.
array set group_count {pdc_chan 16 pdc_top 22}
set mux [expr {$level eq "pdc_chan" ? "mux2_2" : "mux2_1"}]
set sequence [list \
    tielo sdfrbp_1 inv_1 inv_1 inv_1 \
    tielo sdfrbp_1 nor2_1 buf_2 \
    tielo nor2_1 nor2_1 xor2_1 xor2_1 \
    tiehi nand2_1 nand2_1 nand2_1 \
    tiehi a21oi_1 a21oi_1 \
    tiehi $mux $mux]
set tie_loads 8
set spacing_sites 1

set sample_um 5.0
set target_um 150.0

# Placeable area
# Rows outside the hard blockages, which are the memories' keep-outs, the channels and the strips
# beside the partitions. Points are sampled on a grid of 5 um.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc inside_any {x y rects} {
    foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc overlaps_any {a rects} {
    lassign $a ax0 ay0 ax1 ay1
    foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$ax0 < $x1 && $x0 < $ax1 && $ay0 < $y1 && $y0 < $ay1} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set step [expr {round($sample_um * $dbu)}]
set points {}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        if {[inside_any $x $y $rows] && ![inside_any $x $y $blocked]} {
            lappend points [list $x $y]
        }
    }
}
set npoints [llength $points]
if {$npoints == 0} {
    error "no placeable area"
}
puts [format "placeable samples: %d at %.0f um" $npoints $sample_um]

# Group layouts
# A group stands in one row where it fits, and is folded into two or four rows where the area is
# narrower, such as the gap between two memories. Each row of a fold takes the next cells of the
# sequence, so that every tie cell stays beside its loads.
set site_width 480
set row_height 3780
set cells {}
foreach cell $sequence {
    set k [expr {[info exists seen($cell)] ? $seen($cell) : 0}]
    set seen($cell) [expr {$k + 1}]
    lappend cells [list sg13g2_$cell ${cell}_$k [[$db findMaster sg13g2_$cell] getWidth]]
}
array unset seen
set total 0
foreach cell $cells {
    set total [expr {$total + [lindex $cell 2] + $spacing_sites * $site_width}]
}
set shapes {}
foreach folds {1 2 4} {
    set slots {}
    set row 0
    set offset 0
    set width 0
    set share [expr {$total / double($folds)}]
    foreach cell $cells {
        lassign $cell master_name suffix cell_width
        if {$offset > 0 && $row < $folds - 1 && $offset + $cell_width / 2.0 > $share} {
            set width [expr {max($width, $offset - $spacing_sites * $site_width)}]
            incr row
            set offset 0
        }
        lappend slots [list $master_name $suffix $row $offset]
        set offset [expr {$offset + $cell_width + $spacing_sites * $site_width}]
    }
    set width [expr {max($width, $offset - $spacing_sites * $site_width)}]
    lappend shapes [list $folds $width $slots]
    puts [format "group in %d row(s): %.2f um long" $folds [expr {$width / double($dbu)}]]
}

# Whether a group of a shape fits with its lower left corner at x y, on whole rows clear of
# blockages, macros and earlier groups
proc row_at {x0 y x1} {
    foreach r $::rows {
        lassign $r rx0 ry0 rx1 ry1 orient
        if {$ry0 == $y && $rx0 <= $x0 && $rx1 >= $x1} {
            return $orient
        }
    }
    return ""
}
proc fits {x y folds width {taken {}}} {
    set rect [list $x $y [expr {$x + $width}] [expr {$y + $folds * $::row_height}]]
    if {[overlaps_any $rect $::blocked] || [overlaps_any $rect $taken]} {
        return 0
    }
    for {set r 0} {$r < $folds} {incr r} {
        if {[row_at $x [expr {$y + $r * $::row_height}] [expr {$x + $width}]] eq ""} {
            return 0
        }
    }
    return 1
}
set row_y0 [lindex [lindex $rows 0] 1]
foreach r $rows {
    set row_y0 [expr {min($row_y0, [lindex $r 1])}]
}
proc snap_x {x} {
    return [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
}
proc snap_y {y} {
    return [expr {$::row_y0 + (($y - $::row_y0) / $::row_height) * $::row_height}]
}

# Group centres
# Each sampled point is given the flattest shape that fits round it; the centres are then chosen
# among them so that the farthest sampled point is as near to a group as the number of groups
# allows (scripts/spare_centres.py).
set out [open $build/spare_points.txt w]
foreach p $points {
    lassign $p x y
    set box {0 0 0 0}
    # Groups may stand on every other point in both axes
    set ix [expr {($x - [$core xMin]) / $step}]
    set iy [expr {($y - [$core yMin]) / $step}]
    foreach shape [expr {$ix % 2 == 0 && $iy % 2 == 0 ? $shapes : {}}] {
        lassign $shape folds width
        set x0 [snap_x [expr {$x - $width / 2}]]
        set y0 [snap_y [expr {$y - ($folds - 1) * $row_height / 2}]]
        if {[fits $x0 $y0 $folds $width]} {
            set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $folds * $row_height}]]
            break
        }
    }
    puts $out "$x $y $box"
}
close $out
set count $group_count($level)
set best_centres {}
foreach line [split [string trim [exec python3 scripts/spare_centres.py $build/spare_points.txt $count $dbu $target_um]] \n] {
    if {[regexp {^centre (\d+)$} $line -> index]} {
        lappend best_centres $index
    } else {
        puts $line
    }
}
if {[llength $best_centres] < $count} {
    error "spare centres: [llength $best_centres] of $count"
}

# Spot of each group
# The group stands where its centre was chosen, in the flattest shape that fits there.
set placed_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        set box [$inst getBBox]
        lappend placed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc covered {rect boxes} {
    lassign $rect ax0 ay0 ax1 ay1
    set area 0.0
    foreach r $boxes {
        lassign $r x0 y0 x1 y1
        set w [expr {min($ax1, $x1) - max($ax0, $x0)}]
        set h [expr {min($ay1, $y1) - max($ay0, $y0)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + double($w) * $h}]
        }
    }
    return $area
}

set search [expr {round(2 * $dbu)}]
set groups {}
set taken {}
set index 0
foreach c $best_centres {
    lassign [lindex $points $c] cx cy
    set best ""
    foreach shape $shapes {
        lassign $shape folds width
        set x0 [snap_x [expr {$cx - $width / 2}]]
        set y0 [snap_y [expr {$cy - ($folds - 1) * $row_height / 2}]]
        if {[fits $x0 $y0 $folds $width $taken]} {
            set best [list $x0 $y0 $shape]
            break
        }
    }
    # Beside an earlier group, the spot within 2 um where the placed cells cover the least area
    foreach shape [expr {$best eq "" ? $shapes : {}}] {
        lassign $shape folds width slots
        set height [expr {$folds * $row_height}]
        set near {}
        foreach r $placed_boxes {
            lassign $r x0 y0 x1 y1
            if {$x1 > $cx - $search - $width && $x0 < $cx + $search + $width
                && $y1 > $cy - $search - $height && $y0 < $cy + $search + $height} {
                lappend near $r
            }
        }
        set best_score 1e30
        set y_first [snap_y [expr {$cy - $height / 2 - $search}]]
        set x_first [snap_x [expr {$cx - $width / 2 - $search}]]
        for {set y $y_first} {$y <= $cy - $height / 2 + $search} {incr y $row_height} {
            for {set x $x_first} {$x <= $cx - $width / 2 + $search} {incr x [expr {2 * $site_width}]} {
                if {![fits $x $y $folds $width $taken]} continue
                set rect [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
                set gx [expr {$x + $width / 2}]
                set gy [expr {$y + $height / 2}]
                set score [expr {[covered $rect $near] / ($width * double($height)) * 100.0
                    + (abs($gx - $cx) + abs($gy - $cy)) / double($dbu)}]
                if {$score < $best_score} {
                    set best_score $score
                    set best [list $x $y $shape]
                }
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "no spot for spare group $index near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) um"
    }
    lassign $best gx gy shape
    lassign $shape folds width
    lappend taken [list [expr {$gx - 10 * $dbu}] [expr {$gy - $row_height}] \
        [expr {$gx + $width + 10 * $dbu}] [expr {$gy + ($folds + 1) * $row_height}]]
    lappend groups [list $index $gx $gy $shape]
    incr index
}

# Instances, ties and status
set created 0
set tie_nets {}
foreach group $groups {
    lassign $group index gx gy shape
    lassign $shape folds width slots
    set prefix [format "spare_g%02d" $index]
    set insts {}
    foreach slot $slots {
        lassign $slot master_name suffix row offset
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$suffix]
        set y [expr {$gy + $row * $row_height}]
        $inst setOrient [row_at [expr {$gx + $offset}] $y [expr {$gx + $offset + 1}]]
        $inst setLocation [expr {$gx + $offset}] $y
        lappend insts $inst
        incr created
    }
    foreach inst $insts {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^sg13g2_tie(lo|hi)$} $master_name -> kind]} {
            set net [odb::dbNet_create $block [$inst getName]_net]
            [$inst findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
            lappend tie_nets $net
            set tie($kind) $net
            set loads($kind) 0
            continue
        }
        set kind [expr {[regexp {nand2|a21oi|mux2} $master_name] ? "hi" : "lo"}]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {![info exists tie($kind)] || $loads($kind) >= $tie_loads} {
                error "[$inst getName]/[$mterm getName]: no tie cell with room ahead of it"
            }
            [$inst findITerm [$mterm getName]] connect $tie($kind)
            incr loads($kind)
        }
    }
    array unset tie
    array unset loads
    foreach inst $insts {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    set tie_nets {}
    puts [format "%s: %d cells in %d row(s) from (%.2f, %.2f) um" $prefix [llength $insts] $folds \
        [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]
}
global_connect
puts "spare cells: $created in [llength $groups] groups"
save_stage spares
