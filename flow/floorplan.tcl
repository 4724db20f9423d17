# Floorplan: outline, rows, tracks, memories, partitions, ports and keep-outs

source flow/common.tcl
read_physical_views
read_timing_views
read_verilog $build/synth.v
link_design -hier $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Lane or copy number in an instance name, such as lane[1].u_prev or u_chan2
proc number_in {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {u_chan(\d+)} $name -> number] || [regexp {\[(\d+)\]} $name -> number]
        || [regexp -nocase {lane_?(\d+)} $name -> number]} {
        return $number
    }
    error "no lane or copy number in $name"
}

# A placement blockage of a macro's outline grown by a margin, clipped to the core
proc keep_out {inst margin} {
    set box [$inst getBBox]
    set x1 [expr {max([microns [$box xMin]] - $margin, $::core_x1)}]
    set y1 [expr {max([microns [$box yMin]] - $margin, $::core_y1)}]
    set x2 [expr {min([microns [$box xMax]] + $margin, $::core_x2)}]
    set y2 [expr {min([microns [$box yMax]] + $margin, $::core_y2)}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

proc macros_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The core starts on a whole site and row from the die's origin and on both track pitches (0.48 um
# across, 0.42 um up), so that the cells' pins fall on the tracks.
if {$level eq "pdc_chan"} {

    # Outline
    # Two previous-phasor memories (685.49 um) stand side by side along the north edge with 72.86 um
    # between them. The width and the height of 196 rows give the 64 % start in the partition and the
    # 62 % start at the top with the outline at 3:2 (the derivation is in the plan's floorplan section).
    # A whole number of rows lands every copy on the top's rows.
    set rows 196
    set die_width 1453.44
    set die_height [expr {$rows * 3.78}]
    set core_x1 4.80
    set core_y1 3.78
    set core_x2 1448.64
    set core_y2 [expr {$core_y1 + ($rows - 2) * 3.78}]
} else {

    # Outline
    # Two partitions across (1,453.44 um each) with a 38.88 um channel between them, a 30.24 um strip
    # beside each and the 40.32 um ring offset on both sides give 3,086.88 um. The height keeps the
    # outline at 3:2 on the 0.42 um track pitch (4,900 tracks, 2,058 um, 6.35 mm2).
    set die_width 3086.88
    set die_height 2058.0
    set core_x1 40.32
    set core_y1 41.58
    set core_x2 3046.56
    set core_y2 [expr {$core_y1 + 522 * 3.78}]
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] -site CoreSite
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

if {$level eq "pdc_chan"} {

    # Previous-phasor memories along the north edge, pins facing south to their lane's logic
    foreach inst [macros_of *512x32*] {
        lassign [size_of $inst] width height
        set x [expr {[number_in [$inst getName]] == 0 ? $core_x1 : $core_x2 - $width}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y2 - $height}]] -orientation R0 -exact
    }

    # Amplitude memories at the west end of the south edge, mirrored so that their pins face north
    # The memories' wordlines and rails run out to their side edges on Metal3, so two memories that
    # abut short them. A pair stands 2.4 um apart, beyond the 1.8 um NWell spacing.
    set memory_gap 2.4
    foreach inst [macros_of *512x16*] {
        lassign [size_of $inst] width height
        set x [expr {$core_x1 + [number_in [$inst getName]] * ($width + $memory_gap)}]
        place_macro -macro_name [$inst getName] -location [list $x $core_y1] -orientation MX -exact
    }

    # Keep-outs
    # 10 um round each memory leaves room for the wires into its pins and for the straps that cross it.
    foreach inst [macros_of RM_IHPSG13_*] {
        keep_out $inst 10
    }

    # Ports
    # Every port sits on the south edge within 100 um of the south-east corner. In all four placements
    # that corner faces the centre gap of the top's memory row, whose 10 um keep-out starts 2.7 um
    # beyond the last pin.
    # The pins keep 3 um clear of the TopMetal1 straps (every 25 um from 25 um past the core's edge),
    # whose via stacks down to the rails close the vertical tracks under them.
    set_io_pin_constraint -pin_names [lmap port [get_ports *] {get_full_name $port}] \
        -region bottom:[expr {$die_width - 100}]-[expr {$die_width - 5}]
    set pin_exclusions {}
    for {set strap [expr {$core_x1 + 25}]} {$strap < $die_width} {set strap [expr {$strap + 25}]} {
        if {$strap > $die_width - 105} {
            lappend pin_exclusions -exclude bottom:[expr {$strap - 3}]-[expr {$strap + 3}]
        }
    }
} else {
    set pin_exclusions {}

    # Partitions in the corners, each with its port corner facing the centre
    # The copies stand 30.24 um in from the core's side edges with a 38.88 um channel between them, all
    # whole multiples of 0.48 um, so that the pins of every copy, mirrored or not, fall on the top's
    # tracks.
    set west_x 70.56
    set east_x 1562.88
    array set orientation {0 R0 1 MY 2 MX 3 R180}
    foreach inst [macros_of pdc_chan] {
        lassign [size_of $inst] width height
        set copy [number_in [$inst getName]]
        set x [expr {$copy % 2 == 0 ? $west_x : $east_x}]
        set y [expr {$copy < 2 ? $core_y2 - $height : $core_y1}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation($copy) -exact
        set corner_of($copy) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
    set spine_y1 [lindex $corner_of(2) 3]
    set spine_y2 [lindex $corner_of(0) 1]
    set channel_x1 [lindex $corner_of(0) 2]
    set channel_x2 [lindex $corner_of(1) 0]

    # Memory row on the north side of the spine, pins facing south
    # The phase memories stand at the west end and the drift memories at the east end, flush with the
    # core's side edges and lane 0 to the west in each pair. The 259.48 um gap at the centre takes the
    # ports of the two north partitions and the north channel down into the spine. The two memories of
    # a pair stand 2.4 um apart, because abutting memories short their wordlines on Metal3.
    set memory_gap 2.4
    foreach inst [macros_of *512x32*] {
        lassign [size_of $inst] width height
        set lane [number_in [$inst getName]]
        if {[regexp -nocase phase [$inst getName]]} {
            set x [expr {$core_x1 + $lane * ($width + $memory_gap)}]
        } else {
            set x [expr {$core_x2 - $width - (1 - $lane) * ($width + $memory_gap)}]
        }
        place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_y2 - $height}]] -orientation R0 -exact
        set memory_y1 [expr {$spine_y2 - $height}]
    }

    # Keep-outs
    # The memories get 10 um for their pin wires. The channels between the partitions and the strips
    # beside them carry wires only.
    foreach inst [macros_of RM_IHPSG13_*] {
        keep_out $inst 10
    }
    set channels {}
    foreach row {{0 1} {2 3}} {
        lassign $row west east
        set y1 [lindex $corner_of($west) 1]
        set y2 [lindex $corner_of($west) 3]
        lappend channels [list [lindex $corner_of($west) 2] $y1 [lindex $corner_of($east) 0] $y2]
        create_blockage -region [lindex $channels end]
        create_blockage -region [list $core_x1 $y1 [lindex $corner_of($west) 0] $y2]
        create_blockage -region [list [lindex $corner_of($east) 2] $y1 $core_x2 $y2]
    }

    # Ports
    # Phasors enter on the west edge and phases leave on the east edge, both beside the logic band under
    # the memory row. The AXI4-Lite port sits on the north edge at the top of the north channel, and the
    # clocks, resets and test ports on the south edge at the bottom of the south channel.
    set band [list [expr {$spine_y1 + 5}] [expr {$memory_y1 - 15}]]
    set_io_pin_constraint -pin_names [lmap port [get_ports phasor_*] {get_full_name $port}] -region left:[join $band -]
    set_io_pin_constraint -pin_names [lmap port [get_ports phase_*] {get_full_name $port}] -region right:[join $band -]
    set_io_pin_constraint -pin_names [lmap port [get_ports s_axi_*] {get_full_name $port}] \
        -region top:[expr {$channel_x1 + 1}]-[expr {$channel_x2 - 1}]
    set south_ports [get_ports {clk rst_n axi_clk axi_rst_n test_mode scan_en scan_in* scan_out*}]
    set_io_pin_constraint -pin_names [lmap port $south_ports {get_full_name $port}] \
        -region bottom:[expr {$channel_x1 + 1}]-[expr {$channel_x2 - 1}]
}
# Rows stop 10 um short of every macro and partition
cut_rows -halo_width_x 10 -halo_width_y 10

# The channels between the partitions keep no rows at all, down to the keep-out where they open into
# the spine. Their rails, and the vias from them up to the TopMetal1 straps, would take the vertical
# tracks that the AXI4-Lite, clock and test wires need there. The strips at the core's side edges keep
# theirs, so that the rows still span the core.
if {$level eq "pdc_top"} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach region $channels {
            lassign [lmap value $region {expr {round($value * $dbu)}}] x1 y1 x2 y2
            set y1 [expr {$y1 - 10 * $dbu}]
            set y2 [expr {$y2 + 10 * $dbu}]
            if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
                odb::dbRow_destroy $row
                break
            }
        }
    }
}

# The top's pins stay where releases 1.0 and 1.1 put them, since chip integration has them. The
# partition's pins are placed afresh on their edge, inside the block.
if {$level eq "pdc_top"} {
    source flow/pins/pdc_top.tcl
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        if {[llength [$port getBPins]] == 0} {
            error "port [$port getName] has no pin in flow/pins/pdc_top.tcl"
        }
    }
} else {
    place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks {*}$pin_exclusions
}

save_stage floorplan
