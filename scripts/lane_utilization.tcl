# Placed utilization of each lane's side of the partition, west and east of the lane boundary

set platform_lef [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lef]
set sram_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lef]
read_lef [file join $platform_lef sg13g2_tech.lef]
read_lef [file join $platform_lef sg13g2_stdcell.lef]
read_lef [file join $sram_lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
read_lef [file join $sram_lef RM_IHPSG13_2P_512x16_c2_bm_bist.lef]
set def [expr {[info exists ::env(LANE_DEF)] ? $::env(LANE_DEF) : "build/pdc_chan/placed.def"}]
read_def $def

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# The boundary where the two lanes' areas balance, about 900 um from the west edge (design review DR-15)
set boundary_um [expr {[info exists ::env(LANE_BOUNDARY_UM)] ? $::env(LANE_BOUNDARY_UM) : 900.0}]
set boundary [expr {round($boundary_um * $unit)}]

# Row area on each side, less what macros and their 10 um halos cover
set halo [expr {round(10.0 * $unit)}]
proc overlap {a0 a1 b0 b1} {
    set low [expr {max($a0, $b0)}]
    set high [expr {min($a1, $b1)}]
    return [expr {max(0, $high - $low)}]
}
set row_area(west) 0.0
set row_area(east) 0.0
set cell_area(west) 0.0
set cell_area(east) 0.0
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    foreach side {west east} {
        if {$side eq "west"} {
            set width [overlap $x0 $x1 $x0 $boundary]
            set s0 $x0
            set s1 [expr {min($x1, $boundary)}]
        } else {
            set width [overlap $x0 $x1 $boundary $x1]
            set s0 [expr {max($x0, $boundary)}]
            set s1 $x1
        }
        foreach macro $blocked {
            lassign $macro m0 n0 m1 n1
            if {[overlap $y0 $y1 $n0 $n1] > 0} {
                set width [expr {$width - [overlap $s0 $s1 $m0 $m1]}]
            }
        }
        set row_area($side) [expr {$row_area($side) + double(max(0, $width)) * ($y1 - $y0)}]
    }
}

# Standard cells by the side their centre lies on
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$centre < $boundary ? "west" : "east"}]
    set cell_area($side) [expr {$cell_area($side) + double([$master getWidth]) * [$master getHeight]}]
}

set status 0
foreach side {west east} {
    if {$row_area($side) <= 0} {
        puts "FAIL $side: no placeable rows"
        set status 1
        continue
    }
    set area_um2 [expr {$cell_area($side) / ($unit * $unit)}]
    set free_um2 [expr {$row_area($side) / ($unit * $unit)}]
    puts [format "%s of %.0f um: cells %.0f um2 over %.0f um2, %.1f %%" $side $boundary_um $area_um2 $free_um2 \
        [expr {100.0 * $area_um2 / $free_um2}]]
}
exit $status
