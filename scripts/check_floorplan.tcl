# Floorplan and scan targets of one placed level

# Usage: FP_LEVEL=pdc_chan|pdc_top openroad -exit -no_init scripts/check_floorplan.tcl
# Optional: FP_DEF (placed DEF), FP_FINAL_DEF (routed DEF, for the spares kept to the end),
# FP_USED_SPARES (connection list of a metal-only change, for the spares it uses),
# FP_LEFS (LEF files, technology first), FP_SETTINGS (flow settings files),
# FP_PENDING (list of known misses, default tb/pending).

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level [env_or FP_LEVEL ""]
set skipped [env_or FP_SKIP ""]
set def_file [env_or FP_DEF [file join $root build $level placed.def]]
set final_def_file [env_or FP_FINAL_DEF ""]
# The platform's technology LEF has the via rules that the power grid in the DEF uses.
set kit_ref [file join [env_or PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref]
set platform_lef [file join [env_or FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lef]
set default_lefs [list \
  [file join $platform_lef sg13g2_tech.lef] \
  [file join $platform_lef sg13g2_stdcell.lef] \
  [file join $kit_ref sg13g2_sram lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef] \
  [file join $kit_ref sg13g2_sram lef RM_IHPSG13_2P_512x16_c2_bm_bist.lef]]
if {$level eq "pdc_top"} {
  lappend default_lefs [file join $root build pdc_chan pdc_chan.lef]
}
set lef_files [env_or FP_LEFS $default_lefs]
set settings_files [env_or FP_SETTINGS [lsort [concat \
  [glob -nocomplain [file join $root flow *.tcl]] \
  [glob -nocomplain [file join $root flow *.mk]]]]]
set interface_file [file join $root doc interface.rst]
set pending_file [env_or FP_PENDING [file join $root tb pending]]

# Targets

# starting utilization of each level, standard-cell area over the placeable area
array set utilization_start {pdc_chan 64.0 pdc_top 62.0}
# The outline is fixed at RTL freeze from the synthesized cells, so the placed design must
# hold each start within 2 points.
set utilization_band 2.0
# free runs this narrow between footprints, halos and the core edge are plain channels and
# strips, because the widest plain channel is 40 um and the narrowest logic area (the
# 264 um centre gap of the top memory row) is far wider
set plain_strip_max_um 45.0

# whole outline at 3:2 within 2% (about 60 um of width at 3,087 um)
set die_aspect 1.5
set die_aspect_tolerance 0.02
set die_area_max_mm2 7.0

# keep-out round every memory and partition, which the floorplan cuts the rows to
set halo_um 10.0
# The memories' wordlines and rails reach their side edges on Metal3, so two abutting memories
# short them. Memories stay further apart than the 1.8 um NWell spacing.
set macro_spacing_um 2.0
# a macro stands at a core edge when its outer side is within this distance of it
set edge_margin_um 25.0
# partition signal pins sit within this distance of the south-east corner
set pin_corner_span_um 100.0
# plain channels between partitions
set channel_max_um 40.0

# flops per chain, about 1,000 with 10% for the stitcher's balance
set chain_flops_max 1100
# mux-D scan flops with asynchronous clear, with and without the complementary output
set scan_flop_pattern {^sg13g2_sdfrbpq?_[0-9]+$}
set flop_pattern {^sg13g2_(s?df|dl[hl])}
# Reset synchronizer, two-flop synchronizer, reset copy and configuration reset delay flops stay off
# the chains.
# They are found by instance name and their number is bounded, so a renamed flop fails.
array set exempt_patterns {
  pdc_chan {}
  pdc_top {u_reset/* u_reset.* u_slave/u_core_up_sync/* u_slave.u_core_up_sync/* u_slave.u_core_up_sync.*}
}
# The reset control holds 20 (two synchronizers, five reset copies, the configuration
# reset delay and hold, the AXI reset alignment) and the slave's core-up synchronizer 2, and the
# bound leaves room for a few more.
array set exempt_max {pdc_chan 0 pdc_top 26}

# Spare cell groups, spare_gNN_<cell>_<k>, and the 24 cells of each. The plan's 14 and 20 groups
# leave corners of the partition's west band and of the top's logic band over 150 um from a group,
# so each level has the fewest that reach every point within 150 um (doc/plan.rst).
array set spare_groups_planned {pdc_chan 16 pdc_top 22}
array set spare_mix {
  pdc_chan {sg13g2_tielo 3 sg13g2_tiehi 3 sg13g2_sdfrbp_1 2 sg13g2_inv_1 3 sg13g2_nand2_1 3
            sg13g2_nor2_1 3 sg13g2_a21oi_1 2 sg13g2_xor2_1 2 sg13g2_mux2_2 2 sg13g2_buf_2 1}
  pdc_top  {sg13g2_tielo 3 sg13g2_tiehi 3 sg13g2_sdfrbp_1 2 sg13g2_inv_1 3 sg13g2_nand2_1 3
            sg13g2_nor2_1 3 sg13g2_a21oi_1 2 sg13g2_xor2_1 2 sg13g2_mux2_1 2 sg13g2_buf_2 1}
}
# inputs of these cells are tied high, those of every other spare low
set spare_tied_high {sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_mux2_2}
set tie_loads_max 8
# every point of the placeable area within this Manhattan distance of a spare cell
set spare_reach_max_um 150.0
set spare_sample_um 5.0

# highest signal routing layer
set signal_layer_max Metal5

# Memory and partition masters
set mem32_master RM_IHPSG13_2P_512x32_c2_bm_bist
set mem16_master RM_IHPSG13_2P_512x16_c2_bm_bist
set partition_master pdc_chan

# Reporting

# Known misses, one "KEY  reason" a line. A check's key is floorplan_NAME_LEVEL, and a listed
# failure is printed with its reason but leaves the exit code alone.
set pending [dict create]
if {[file readable $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    dict set pending $key $reason
  }
  close $handle
}

set failures 0
set pending_failures 0

# A check that could not measure is never taken as pending.
proc report {ok name measured target {measurable 1}} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  set key floorplan_${name}_$::level
  if {!$ok && $measurable && [dict exists $::pending $key]} {
    incr ::pending_failures
    set verdict "FAIL (pending: [dict get $::pending $key])"
  } elseif {!$ok} {
    incr ::failures
  }
  puts [format "%s %-20s %s (target: %s)" $verdict $name $measured $target]
}

# Runs one check; an error inside it is a failure of that check. FP_SKIP names checks that do not
# apply to the layout given, and each one skipped is printed.
proc check {name body} {
  if {$name in $::skipped} {
    puts [format "SKIP %-20s (FP_SKIP)" $name]
    return
  }
  if {[catch {uplevel 1 $body} message]} {
    report 0 $name "could not measure: [lindex [split $message \n] 0]" "measurable" 0
  }
}

proc finish {} {
  puts [format "%d check(s) failed, %d pending" $::failures $::pending_failures]
  exit [expr {$::failures > 0 ? 1 : 0}]
}

# Inputs

if {$level ni {pdc_chan pdc_top}} {
  report 0 inputs "FP_LEVEL is '$level'" "pdc_chan or pdc_top"
  finish
}
foreach file [concat $lef_files [list $def_file $interface_file]] {
  if {![file readable $file]} {
    report 0 inputs "cannot read $file" "readable inputs"
    finish
  }
}
if {[catch {
  foreach file $lef_files {
    read_lef $file
  }
  read_def $def_file
} message]} {
  report 0 inputs "reading failed: $message" "readable inputs"
  finish
}
set db [ord::get_db]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $level in $def_file"

# Geometry helpers, rectangles as {x0 y0 x1 y1} in database units

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu_of {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect_area {r} {
  lassign $r x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

proc mm2 {area} {
  return [expr {$area / $::dbu / $::dbu / 1e6}]
}

proc rect_um {r} {
  return [format "(%.1f %.1f %.1f %.1f)" {*}[lmap v $r {um $v}]]
}

# Classification of instances

set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
set std_cells {}
set mem32 {}
set mem16 {}
set partitions {}
set macros {}
set unplaced {}
set spares {}
set master_has_signal [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
  if {[$master isBlock]} {
    lappend macros $inst
    switch -- $master_name \
      $mem32_master {lappend mem32 $inst} \
      $mem16_master {lappend mem16 $inst} \
      $partition_master {lappend partitions $inst}
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    lappend std_cells $inst
    if {![dict exists $master_has_signal $master_name]} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      dict set master_has_signal $master_name $signal
    }
  }
}

# Halo of a macro in die coordinates, the larger of the DEF halo and the floorplan's keep-out
proc halo_rect {inst} {
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  set keepout [dbu_of $::halo_um]
  lassign [list $keepout $keepout $keepout $keepout] left bottom right top
  if {[$inst getHalo] ne "NULL"} {
    lassign [rect_of [$inst getTransformedHalo]] def_left def_bottom def_right def_top
    set left [expr {max($left, $def_left)}]
    set bottom [expr {max($bottom, $def_bottom)}]
    set right [expr {max($right, $def_right)}]
    set top [expr {max($top, $def_top)}]
  }
  return [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
}

# Side of an instance that its signal pins face: S, N, W, E, or a count of each side.
proc pin_edge {inst} {
  lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
  array set count {S 0 N 0 W 0 E 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [rect_of [$iterm getBBox]] px0 py0 px1 py1
    set distance [dict create S [expr {$py0 - $y0}] N [expr {$y1 - $py1}] W [expr {$px0 - $x0}] E [expr {$x1 - $px1}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    incr count($side)
  }
  set sides [lmap side {S N W E} {expr {$count($side) > 0 ? $side : [continue]}}]
  if {[llength $sides] == 1} {
    return $sides
  }
  return [join [lmap side {S N W E} {expr {"$side:$count($side)"}}] " "]
}

# Signal pin boxes of an instance, as one bounding rectangle.
proc pin_span {inst} {
  set span {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set r [rect_of [$iterm getBBox]]
    if {$span eq ""} {
      set span $r
    } else {
      lassign $span x0 y0 x1 y1
      lassign $r px0 py0 px1 py1
      set span [list [expr {min($x0, $px0)}] [expr {min($y0, $py0)}] [expr {max($x1, $px1)}] [expr {max($y1, $py1)}]]
    }
  }
  return $span
}

proc lane_of {name} {
  if {[regexp -nocase {lane\D{0,4}(\d+)} $name -> lane] || [regexp {\[(\d+)\]} $name -> lane]} {
    return $lane
  }
  return ""
}

proc center_of {r} {
  lassign $r x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Partition copy by its instance name. A netlist that names the copies by a generate
# index (chan[2].u_chan) is accepted, and the line says so.
proc partition {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  regexp {(\d+)$} $name -> number
  foreach inst $::partitions {
    set found [string map {\\ ""} [$inst getName]]
    if {[regexp "chan\\\[$number\\\]" $found]} {
      dict set ::partition_aliases $name $found
      return $inst
    }
  }
  error "no instance $name"
}
set partition_aliases [dict create]

# Outline

lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
check outline {
  set aspect [expr {$die_width / $die_height}]
  set size [format "%.1f x %.1f um" $die_width $die_height]
  if {$level eq "pdc_top"} {
    set ok [expr {abs($aspect / $die_aspect - 1.0) <= $die_aspect_tolerance}]
    report $ok outline_aspect [format "%s, %.3f" $size $aspect] \
      [format "3:2 wide west-east, %.3f to %.3f" [expr {$die_aspect * (1 - $die_aspect_tolerance)}] [expr {$die_aspect * (1 + $die_aspect_tolerance)}]]
    set area [mm2 [rect_area $die]]
    report [expr {$area <= $die_area_max_mm2}] outline_area [format "%.3f mm2" $area] "at most $die_area_max_mm2 mm2"
  } else {
    report [expr {$aspect > 1.0}] outline_aspect [format "%s, %.3f" $size $aspect] "wide west-east"
  }
}

# Utilization over the placeable area

# Core cut at every edge of the blocked rectangles, and of the placement blockages so that
# a strip ends where the flow drew it. Free grid cells in a run no wider than the plain
# strip limit, along either axis, are plain channels unless a cell sits in them. The areas
# come back with the grid's edges and its open cells, keyed i,j.
proc placeable_area {core blocked cuts cells} {
  lassign $core cx0 cy0 cx1 cy1
  set xs [list $cx0 $cx1]
  set ys [list $cy0 $cy1]
  foreach r $cuts {
    lassign $r x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      if {$x > $cx0 && $x < $cx1} {
        lappend xs $x
      }
    }
    foreach y [list $y0 $y1] {
      if {$y > $cy0 && $y < $cy1} {
        lappend ys $y
      }
    }
  }
  set clipped {}
  foreach r $blocked {
    lassign $r x0 y0 x1 y1
    set r [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
    lassign $r x0 y0 x1 y1
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped $r
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set nx [expr {[llength $xs] - 1}]
  set ny [expr {[llength $ys] - 1}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set blocked_cell($i,$j) 0
      set plain($i,$j) 0
    }
  }
  foreach r $clipped {
    lassign $r x0 y0 x1 y1
    for {set i [lsearch -exact -integer $xs $x0]} {[lindex $xs $i] < $x1} {incr i} {
      for {set j [lsearch -exact -integer $ys $y0]} {[lindex $ys $j] < $y1} {incr j} {
        set blocked_cell($i,$j) 1
      }
    }
  }
  set limit [dbu_of $::plain_strip_max_um]
  foreach axis {x y} {
    set outer [expr {$axis eq "x" ? $ny : $nx}]
    set inner [expr {$axis eq "x" ? $nx : $ny}]
    set edges [expr {$axis eq "x" ? $xs : $ys}]
    for {set o 0} {$o < $outer} {incr o} {
      set start -1
      for {set k 0} {$k <= $inner} {incr k} {
        set key [expr {$axis eq "x" ? "$k,$o" : "$o,$k"}]
        set free [expr {$k < $inner && !$blocked_cell($key)}]
        if {$free && $start < 0} {
          set start $k
        } elseif {!$free && $start >= 0} {
          if {[lindex $edges $k] - [lindex $edges $start] <= $limit} {
            for {set m $start} {$m < $k} {incr m} {
              set plain([expr {$axis eq "x" ? "$m,$o" : "$o,$m"}]) 1
            }
          }
          set start -1
        }
      }
    }
  }
  foreach r $cells {
    lassign $r x0 y0 x1 y1
    set i0 [expr {max(0, [lsearch -sorted -integer -bisect $xs $x0])}]
    set j0 [expr {max(0, [lsearch -sorted -integer -bisect $ys $y0])}]
    for {set i $i0} {$i < $nx && [lindex $xs $i] < $x1} {incr i} {
      for {set j $j0} {$j < $ny && [lindex $ys $j] < $y1} {incr j} {
        if {$plain($i,$j) && [lindex $xs [expr {$i + 1}]] > $x0 && [lindex $ys [expr {$j + 1}]] > $y0} {
          set plain($i,$j) 0
        }
      }
    }
  }
  set blocked_area 0.0
  set plain_area 0.0
  set open {}
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set area [expr {double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
      if {$blocked_cell($i,$j)} {
        set blocked_area [expr {$blocked_area + $area}]
      } elseif {$plain($i,$j)} {
        set plain_area [expr {$plain_area + $area}]
      } else {
        dict set open $i,$j 1
      }
    }
  }
  return [dict create core [rect_area $core] blocked $blocked_area plain $plain_area xs $xs ys $ys open $open]
}

# Placeable area of the layout, worked out once for the utilization and spare items
set placeable_cache {}
proc layout_placeable {} {
  if {$::placeable_cache eq ""} {
    if {[llength $::macros] == 0} {
      error "no memory or partition in the DEF"
    }
    set logic_rects {}
    foreach inst $::std_cells {
      if {[dict get $::master_has_signal [[$inst getMaster] getName]]} {
        lappend logic_rects [rect_of [$inst getBBox]]
      }
    }
    set blocked [lmap inst $::macros {halo_rect $inst}]
    set cuts [lmap blockage [$::block getBlockages] {rect_of [$blockage getBBox]}]
    set area [placeable_area $::core $blocked $cuts $logic_rects]
    dict set area placeable [expr {[dict get $area core] - [dict get $area blocked] - [dict get $area plain]}]
    if {[dict get $area placeable] <= 0} {
      error "no placeable area"
    }
    set ::placeable_cache $area
  }
  return $::placeable_cache
}

set logic_area 0.0
set spare_area 0.0
foreach inst $std_cells {
  set area [rect_area [rect_of [$inst getBBox]]]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
set utilization_low [expr {$utilization_start($level) - $utilization_band}]
set utilization_high [expr {$utilization_start($level) + $utilization_band}]
set utilization_target [format "start %.0f%%, band %.0f%% to %.0f%%" $utilization_start($level) $utilization_low $utilization_high]

# Spare cells are left out here, so that the figure stays that of the logic the outline was sized for.
check utilization {
  set area [layout_placeable]
  set placeable [dict get $area placeable]
  set value [expr {100.0 * $logic_area / $placeable}]
  report [expr {$value >= $utilization_low && $value <= $utilization_high}] utilization \
    [format "%.1f%%, logic cells %.3f mm2 over %.3f mm2 (core %.3f, footprints and halos %.3f, plain strips %.3f)" \
      $value [mm2 $logic_area] [mm2 $placeable] [mm2 [dict get $area core]] [mm2 [dict get $area blocked]] [mm2 [dict get $area plain]]] \
    $utilization_target
}

check utilization_spares {
  if {[llength $spares] == 0} {
    error "no spare cells"
  }
  set placeable [dict get [layout_placeable] placeable]
  set value [expr {100.0 * ($logic_area + $spare_area) / $placeable}]
  report [expr {$value >= $utilization_low && $value <= $utilization_high}] utilization_spares \
    [format "%.1f%%, logic %.3f mm2 and %d spare cells %.4f mm2 over %.3f mm2 (logic alone %.1f%%)" \
      $value [mm2 $logic_area] [llength $spares] [mm2 $spare_area] [mm2 $placeable] [expr {100.0 * $logic_area / $placeable}]] \
    $utilization_target
}

# Memories

lassign $core core_x0 core_y0 core_x1 core_y1
set edge_margin [dbu_of $edge_margin_um]

proc describe {inst} {
  return "[string map {\\ ""} [$inst getName]] [$inst getOrient] [rect_um [rect_of [$inst getBBox]]] pins [pin_edge $inst]"
}

if {$level eq "pdc_chan"} {
  check memories_north {
    if {[llength $mem32] != 2} {
      error "found [llength $mem32] $mem32_master, expected 2"
    }
    set problems {}
    set west_lane {}
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $mem32] {
      lappend west_lane [lane_of [$inst getName]]
      if {[$inst getOrient] ne "R0"} {
        lappend problems "[$inst getName] is [$inst getOrient]"
      }
      if {$core_y1 - [[$inst getBBox] yMax] > $edge_margin} {
        lappend problems "[$inst getName] is [format %.1f [um [expr {$core_y1 - [[$inst getBBox] yMax]}]]] um below the north edge"
      }
      if {[pin_edge $inst] ne "S"} {
        lappend problems "[$inst getName] pins face [pin_edge $inst]"
      }
    }
    if {$west_lane ne {0 1}} {
      lappend problems "lanes from west to east are '$west_lane'"
    }
    report [expr {[llength $problems] == 0}] memories_north \
      [expr {[llength $problems] ? [join $problems "; "] : [join [lmap inst $mem32 {describe $inst}] "; "]}] \
      "2 x 512x32 at the north edge, R0, pins south, lane 0 west"
  }
  check memories_south {
    if {[llength $mem16] != 2} {
      error "found [llength $mem16] $mem16_master, expected 2"
    }
    set problems {}
    # side by side from the west edge
    set reach $core_x0
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $mem16] {
      set gap [expr {[[$inst getBBox] xMin] - $reach}]
      if {$gap > $edge_margin} {
        lappend problems "[$inst getName] leaves [format %.1f [um $gap]] um to its west"
      }
      set reach [[$inst getBBox] xMax]
    }
    foreach inst $mem16 {
      if {[$inst getOrient] ne "MX"} {
        lappend problems "[$inst getName] is [$inst getOrient]"
      }
      if {[[$inst getBBox] yMin] - $core_y0 > $edge_margin} {
        lappend problems "[$inst getName] is [format %.1f [um [expr {[[$inst getBBox] yMin] - $core_y0}]]] um above the south edge"
      }
      if {[pin_edge $inst] ne "N"} {
        lappend problems "[$inst getName] pins face [pin_edge $inst]"
      }
    }
    report [expr {[llength $problems] == 0}] memories_south \
      [expr {[llength $problems] ? [join $problems "; "] : [join [lmap inst $mem16 {describe $inst}] "; "]}] \
      "2 x 512x16 at the west end of the south edge, MX, pins north"
  }
} else {
  # Partitions in the corners, each with its pin corner towards the die's centre
  lassign [center_of $core] core_xc core_yc
  array set corner_of {u_chan0 {R0 W N} u_chan1 {MY E N} u_chan2 {MX W S} u_chan3 {R180 E S}}
  foreach name [lsort [array names corner_of]] {
    check placement_$name {
      lassign $corner_of($name) orient_needed side_x side_y
      set inst [partition $name]
      if {[[$inst getMaster] getName] ne $partition_master} {
        error "$name is a [[$inst getMaster] getName]"
      }
      set box [rect_of [$inst getBBox]]
      lassign [center_of $box] xc yc
      lassign [center_of [pin_span $inst]] pin_x pin_y
      set problems {}
      if {[$inst getOrient] ne $orient_needed} {
        lappend problems "orientation [$inst getOrient]"
      }
      if {($side_x eq "W") != ($xc < $core_xc) || ($side_y eq "S") != ($yc < $core_yc)} {
        lappend problems "not in the $side_y$side_x corner"
      }
      if {($pin_x - $xc) * ($core_xc - $xc) <= 0 || ($pin_y - $yc) * ($core_yc - $yc) <= 0} {
        lappend problems "pin corner does not face the centre"
      }
      report [expr {[llength $problems] == 0}] placement_$name \
        "[$inst getOrient] [rect_um $box] [join $problems {, }]" "$orient_needed, $side_y$side_x corner, pins towards the centre"
    }
  }

  # Memory row north of the spine
  check memory_row {
    if {[llength $mem32] != 4} {
      error "found [llength $mem32] $mem32_master, expected 4"
    }
    set north_bottom [expr {min([[[partition u_chan0] getBBox] yMin], [[[partition u_chan1] getBBox] yMin])}]
    set south_top [expr {max([[[partition u_chan2] getBBox] yMax], [[[partition u_chan3] getBBox] yMax])}]
    set spine_middle [expr {($north_bottom + $south_top) / 2.0}]
    set problems {}
    set rows [lsort -unique [lmap inst $mem32 {[$inst getBBox] yMin}]]
    if {[lindex $rows end] - [lindex $rows 0] > [dbu_of 1.0]} {
      lappend problems "not in one row"
    }
    foreach inst $mem32 {
      lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
      if {$y1 > $north_bottom || $y0 < $south_top || ($y0 + $y1) / 2.0 < $spine_middle} {
        lappend problems "[$inst getName] is not on the north side of the spine"
      }
      if {[pin_edge $inst] ne "S"} {
        lappend problems "[$inst getName] pins face [pin_edge $inst]"
      }
    }
    set west_end [lindex [lsort -integer [lmap inst $mem32 {
      expr {[[$inst getBBox] xMax] <= $core_xc ? [[$inst getBBox] xMax] : [continue]}}]] end]
    set east_start [lindex [lsort -integer [lmap inst $mem32 {
      expr {[[$inst getBBox] xMin] >= $core_xc ? [[$inst getBBox] xMin] : [continue]}}]] 0]
    set gap [expr {$west_end ne "" && $east_start ne "" ? [format "centre gap %.1f to %.1f um" [um $west_end] [um $east_start]] : "no centre gap"}]
    report [expr {[llength $problems] == 0}] memory_row \
      "$gap; [expr {[llength $problems] ? [join $problems {; }] : [join [lmap inst $mem32 {describe $inst}] {; }]}]" \
      "4 x 512x32 in one row north of the spine, pins south"
  }
}

# Keep-outs

# The DEF keeps no core outline, so the core is the extent of the rows, which can stop
# up to one row short of the floorplan's core.
set row_slack 0
foreach row [$block getRows] {
  set row_slack [expr {max($row_slack, [[$row getSite] getHeight])}]
}

proc memory {inst} {
  string match RM_IHPSG13_* [[$inst getMaster] getName]
}

check keepouts {
  set problems {}
  if {[llength $unplaced] > 0} {
    lappend problems "[llength $unplaced] unplaced, first [lindex $unplaced 0]"
  }
  set halos [lmap inst $macros {halo_rect $inst}]
  set violations 0
  set first {}
  foreach inst $std_cells {
    set r [rect_of [$inst getBBox]]
    foreach halo $halos macro $macros {
      if {[overlaps $r $halo]} {
        incr violations
        if {$first eq ""} {
          set first "[$inst getName] in the halo of [$macro getName]"
        }
      }
    }
  }
  if {$violations > 0} {
    lappend problems "$violations cell(s) in halos, first $first"
  }
  for {set a 0} {$a < [llength $macros]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $macros]} {incr b} {
      set first_macro [lindex $macros $a]
      set second_macro [lindex $macros $b]
      lassign [rect_of [$first_macro getBBox]] ax0 ay0 ax1 ay1
      set spacing [dbu_of $macro_spacing_um]
      set grown [list [expr {$ax0 - $spacing}] [expr {$ay0 - $spacing}] [expr {$ax1 + $spacing}] [expr {$ay1 + $spacing}]]
      if {[overlaps [rect_of [$first_macro getBBox]] [rect_of [$second_macro getBBox]]]} {
        lappend problems "[$first_macro getName] overlaps [$second_macro getName]"
      } elseif {[memory $first_macro] && [memory $second_macro] && [overlaps $grown [rect_of [$second_macro getBBox]]]} {
        lappend problems "[$first_macro getName] within $macro_spacing_um um of [$second_macro getName]"
      }
    }
    set r [rect_of [[lindex $macros $a] getBBox]]
    lassign $r x0 y0 x1 y1
    if {$x0 < $core_x0 - $row_slack || $y0 < $core_y0 - $row_slack || $x1 > $core_x1 + $row_slack || $y1 > $core_y1 + $row_slack} {
      lappend problems "[[lindex $macros $a] getName] leaves the core"
    }
  }
  set halo_text [join [lsort -unique [lmap inst $macros halo $halos {
    lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
    lassign $halo hx0 hy0 hx1 hy1
    format "%.1f/%.1f/%.1f/%.1f" [um [expr {$x0 - $hx0}]] [um [expr {$y0 - $hy0}]] [um [expr {$hx1 - $x1}]] [um [expr {$hy1 - $y1}]]
  }]] ", "]
  report [expr {[llength $problems] == 0}] keepouts \
    "[llength $macros] macros, halos (W/S/E/N um) $halo_text, [llength $std_cells] cells[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]" \
    "no cell in a halo, no macro overlap, memories over $macro_spacing_um um apart, every instance placed"
}

# Spare cells

set spare_groups [dict create]
set spare_strays {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} {
    dict lappend spare_groups $prefix $inst
  } else {
    lappend spare_strays [$inst getName]
  }
}

proc short_name {master_name} {
  return [string map {sg13g2_ ""} $master_name]
}

proc spare_group_of {name} {
  if {[regexp {^(spare_g\d+)_} $name -> prefix]} {
    return $prefix
  }
  return ""
}

check spare_count {
  set names [dict keys $spare_groups]
  set count [llength $names]
  report [expr {$count == $spare_groups_planned($level)}] spare_count \
    "$count groups[expr {$count ? " ([lindex $names 0] to [lindex $names end])" : ""}], [llength $spares] spare cells" \
    "$spare_groups_planned($level) groups"
}

check spare_mix {
  if {[dict size $spare_groups] == 0} {
    error "no spare groups"
  }
  set expected $spare_mix($level)
  set problems {}
  dict for {prefix members} $spare_groups {
    set found [dict create]
    foreach inst $members {
      dict incr found [[$inst getMaster] getName]
    }
    set wrong {}
    foreach master_name [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
      set want [expr {[dict exists $expected $master_name] ? [dict get $expected $master_name] : 0}]
      set have [expr {[dict exists $found $master_name] ? [dict get $found $master_name] : 0}]
      if {$have != $want} {
        lappend wrong "[short_name $master_name] $have of $want"
      }
    }
    if {[llength $wrong]} {
      lappend problems "$prefix [join $wrong {, }]"
    }
  }
  if {[llength $spare_strays]} {
    lappend problems "[llength $spare_strays] spare_* cell(s) in no group, first [lindex $spare_strays 0]"
  }
  set total [tcl::mathop::+ {*}[dict values $expected]]
  set mix [join [lmap {master_name count} $expected {format "%d %s" $count [short_name $master_name]}] ", "]
  report [expr {[llength $problems] == 0}] spare_mix \
    "[dict size $spare_groups] groups[expr {[llength $problems] ? ", [llength $problems] wrong: [join [lrange $problems 0 3] {; }]" : " of $total cells each"}]" \
    "$total cells a group: $mix"
}

# Each input must hang on a tie of its own group and kind, and each tie net must reach that group
# alone, so that a metal change in one group cannot disturb another.
# Spares that a metal-only change has taken over, named in its connection list (FP_USED_SPARES): they
# are reported on their own and left out of the tie item.
set used_spares {}
set used_list [env_or FP_USED_SPARES ""]
if {$used_list ne ""} {
  set list_file [open $used_list]
  foreach line [split [read $list_file] \n] {
    if {[lindex $line 0] eq "spare"} {
      lappend used_spares [lindex $line 2]
    }
  }
  close $list_file
  check spare_used {
    set problems {}
    set described {}
    foreach name $used_spares {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "$name missing"
        continue
      }
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          set driven [llength [lmap other [$net getITerms] {expr {[$other getInst] ne $inst ? $other : [continue]}}]]
        } else {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [regexp {^sg13g2_tie(lo|hi)$} [[[$other getInst] getMaster] getName]]} {
              lappend problems "$name/[[$iterm getMTerm] getName] still tied"
            }
          }
        }
      }
      if {!$driven} {
        lappend problems "$name drives nothing"
      }
      lappend described "$name ([short_name [[$inst getMaster] getName]])"
    }
    foreach inst $spares {
      set name [$inst getName]
      if {$name in $used_spares || [regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend problems "$name drives [[$iterm getNet] getName] but is not in the list"
        }
      }
    }
    puts "used spares: [join $described {, }]"
    report [expr {[llength $problems] == 0}] spare_used \
      "[llength $used_spares] used of [llength $spares], [expr {[llength $spares] - [llength $used_spares]}] left[expr {[llength $problems] ? ", [llength $problems] wrong, first [join [lrange $problems 0 3] {; }]" : ""}]" \
      "every listed spare driving its net with no input tied, every other spare unused"
  }
}

check spare_ties {
  if {[dict size $spare_groups] == 0} {
    error "no spare groups"
  }
  set problems {}
  set inputs 0
  set tie_nets 0
  set most_loads 0
  dict for {prefix members} $spare_groups {
    foreach inst $members {
      set name [$inst getName]
      if {$name in $used_spares} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      set is_tie [regexp {^sg13g2_tie(lo|hi)$} $master_name]
      set tie_needed [expr {$master_name in $spare_tied_high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net eq "NULL"} {
            continue
          }
          set loads [lmap other [$net getITerms] {expr {[$other getInst] ne $inst ? $other : [continue]}}]
          set ports [llength [$net getBTerms]]
          if {!$is_tie} {
            if {[llength $loads] || $ports} {
              lappend problems "$pin drives [expr {[llength $loads] + $ports}] pin(s) on [$net getName]"
            }
            continue
          }
          incr tie_nets
          set most_loads [expr {max($most_loads, [llength $loads])}]
          if {[llength $loads] > $tie_loads_max} {
            lappend problems "$name holds [llength $loads] loads"
          }
          if {$ports} {
            lappend problems "$name reaches a port"
          }
          foreach other $loads {
            set load_name [[$other getInst] getName]
            if {[$other isOutputSignal]} {
              lappend problems "$name fights $load_name"
            } elseif {$load_name in $used_spares} {
              lappend problems "$name still holds $load_name, which the change uses"
            } elseif {[spare_group_of $load_name] ne $prefix} {
              lappend problems "$name reaches $load_name"
            }
          }
          continue
        }
        incr inputs
        if {$net eq "NULL"} {
          lappend problems "$pin unconnected"
          continue
        }
        set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
          lappend problems "$pin on [$net getName] with [llength $drivers] driver(s) and [llength [$net getBTerms]] port(s)"
          continue
        }
        set driver [[lindex $drivers 0] getInst]
        set driver_master [[$driver getMaster] getName]
        if {$driver_master ne $tie_needed || [spare_group_of [$driver getName]] ne $prefix} {
          lappend problems "$pin on [$net getName] from [short_name $driver_master] [$driver getName]"
        }
      }
    }
  }
  report [expr {[llength $problems] == 0}] spare_ties \
    "$inputs spare inputs on $tie_nets tie nets, at most $most_loads loads a tie[expr {[llength $problems] ? ", [llength $problems] wrong, first [join [lrange $problems 0 3] {; }]" : ", outputs open"}]" \
    "every input on a tie of its own group (high for [join [lmap master_name $spare_tied_high {short_name $master_name}] {, }], else low), at most $tie_loads_max loads a tie, outputs open"
}

check spare_status {
  if {[llength $spares] == 0} {
    error "no spare cells"
  }
  set loose [lmap inst $spares {expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : "[$inst getName] [$inst getPlacementStatus]"}}]
  report [expr {[llength $loose] == 0}] spare_status \
    "[llength $spares] spare cells, [llength $loose] not FIXED[expr {[llength $loose] ? ", first [lindex $loose 0]" : ""}]" \
    "every spare cell FIXED"
}

# Manhattan distance from each sample of the placeable area, on rows and outside the blockages, to the
# nearest spare cell. A group's outline is a lower bound for its cells, so most groups are passed over.
check spare_spread {
  if {[dict size $spare_groups] == 0} {
    error "no spare groups"
  }
  set area [layout_placeable]
  set xs [dict get $area xs]
  set ys [dict get $area ys]
  set open [dict get $area open]
  set row_rects [lmap row [$block getRows] {rect_of [$row getBBox]}]
  set blockage_rects [lmap blockage [$block getBlockages] {rect_of [$blockage getBBox]}]
  set outlines {}
  dict for {prefix members} $spare_groups {
    set boxes [lmap inst $members {rect_of [$inst getBBox]}]
    lassign [lindex $boxes 0] gx0 gy0 gx1 gy1
    foreach r $boxes {
      lassign $r x0 y0 x1 y1
      set gx0 [expr {min($gx0, $x0)}]
      set gy0 [expr {min($gy0, $y0)}]
      set gx1 [expr {max($gx1, $x1)}]
      set gy1 [expr {max($gy1, $y1)}]
    }
    lappend outlines [list $gx0 $gy0 $gx1 $gy1] $members $boxes
  }
  set step [dbu_of $spare_sample_um]
  lassign $core cx0 cy0 cx1 cy1
  set samples 0
  set worst -1
  for {set y [expr {$cy0 + $step / 2}]} {$y < $cy1} {incr y $step} {
    set j [lsearch -sorted -integer -bisect $ys $y]
    set spans {}
    foreach r $row_rects {
      lassign $r x0 y0 x1 y1
      if {$y >= $y0 && $y < $y1} {
        lappend spans $x0 $x1
      }
    }
    set walls {}
    foreach r $blockage_rects {
      lassign $r x0 y0 x1 y1
      if {$y >= $y0 && $y < $y1} {
        lappend walls $x0 $x1
      }
    }
    for {set x [expr {$cx0 + $step / 2}]} {$x < $cx1} {incr x $step} {
      set i [lsearch -sorted -integer -bisect $xs $x]
      if {![dict exists $open $i,$j]} {
        continue
      }
      set on_row 0
      foreach {x0 x1} $spans {
        if {$x >= $x0 && $x < $x1} {
          set on_row 1
          break
        }
      }
      set walled 0
      foreach {x0 x1} $walls {
        if {$x >= $x0 && $x < $x1} {
          set walled 1
          break
        }
      }
      if {!$on_row || $walled} {
        continue
      }
      incr samples
      set bounds {}
      foreach {outline members boxes} $outlines {
        lassign $outline x0 y0 x1 y1
        lappend bounds [list [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}] $members $boxes]
      }
      set best inf
      foreach bound [lsort -integer -index 0 $bounds] {
        lassign $bound lower members boxes
        if {$lower >= $best} {
          break
        }
        foreach inst $members r $boxes {
          lassign $r x0 y0 x1 y1
          set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
          if {$distance < $best} {
            set best $distance
            set nearest $inst
          }
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_point [list $x $y]
        set worst_nearest [$nearest getName]
      }
    }
  }
  if {$samples == 0} {
    error "no sample of the placeable area on a row"
  }
  set reach [um $worst]
  report [expr {$reach <= $spare_reach_max_um}] spare_spread \
    [format "farthest point (%.1f, %.1f) um, %.1f um from %s; %d points every %.0f um" \
      [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] $reach $worst_nearest $samples $spare_sample_um] \
    "every point of the placeable area within $spare_reach_max_um um (Manhattan) of a spare cell"
}

# Cells on a north row may be flipped about the y axis only, and so on for a flipped row.
array set row_orients {R0 {R0 MY} MX {MX R180}}

check spare_placement {
  if {[llength $spares] == 0} {
    error "no spare cells"
  }
  set rows_at [dict create]
  foreach row [$block getRows] {
    lassign [rect_of [$row getBBox]] x0 y0 x1 y1
    dict lappend rows_at $y0 [list $x0 $x1 $y1 [$row getOrient] [[$row getSite] getWidth]]
  }
  set halos [lmap inst $macros {halo_rect $inst}]
  set blockage_rects [lmap blockage [$block getBlockages] {rect_of [$blockage getBBox]}]
  set problems {}
  foreach inst $spares {
    set name [$inst getName]
    set r [rect_of [$inst getBBox]]
    lassign $r x0 y0 x1 y1
    set reasons {}
    foreach halo $halos macro $macros {
      if {[overlaps $r $halo]} {
        lappend reasons "in the halo of [$macro getName]"
        break
      }
    }
    foreach blockage $blockage_rects {
      if {[overlaps $r $blockage]} {
        lappend reasons "in the blockage [rect_um $blockage]"
        break
      }
    }
    set on_row 0
    if {[dict exists $rows_at $y0]} {
      foreach row [dict get $rows_at $y0] {
        lassign $row row_x0 row_x1 row_y1 orient site_width
        if {$x0 >= $row_x0 && $x1 <= $row_x1 && $y1 == $row_y1 && ($x0 - $row_x0) % $site_width == 0
            && [$inst getOrient] in $row_orients($orient)} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      lappend reasons "[$inst getOrient] [rect_um $r] off the rows"
    }
    if {[llength $reasons]} {
      lappend problems "$name [join $reasons {, }]"
    }
  }
  report [expr {[llength $problems] == 0}] spare_placement \
    "[llength $spares] spare cells, [llength $problems] misplaced[expr {[llength $problems] ? ", first [join [lrange $problems 0 2] {; }]" : ""}]" \
    "on the rows' sites, clear of macros, halos and placement blockages"
}

proc placement_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%s at (%.3f %.3f) %s %s" \
    [short_name [[$inst getMaster] getName]] [um $x] [um $y] [$inst getOrient] [$inst getPlacementStatus]]
}

# The routed DEF is read into a database of its own, beside the placed one.
if {$final_def_file eq "" && "spare_kept" ni $skipped} {
  puts [format "SKIP %-20s (no FP_FINAL_DEF)" spare_kept]
} else {
  check spare_kept {
    if {[llength $spares] == 0} {
      error "no spare cells in the placed DEF"
    }
    if {![file readable $final_def_file]} {
      error "cannot read $final_def_file"
    }
    set final_db [odb::dbDatabase_create]
    foreach file $lef_files {
      odb::read_lef $final_db $file
    }
    set final_chip [odb::read_def [$final_db getTech] $final_def_file]
    if {$final_chip eq "NULL"} {
      error "reading $final_def_file failed"
    }
    set final_block [$final_chip getBlock]
    set problems {}
    foreach inst $spares {
      set name [$inst getName]
      set kept [$final_block findInst $name]
      if {$kept eq "NULL"} {
        lappend problems "$name missing"
        continue
      }
      set placed_as [placement_of $inst]
      set final_as [placement_of $kept]
      if {$final_as ne $placed_as || [$kept getPlacementStatus] ne "FIRM"} {
        lappend problems "$name $final_as, placed $placed_as"
      }
    }
    foreach inst [$final_block getInsts] {
      if {[string match spare_* [$inst getName]] && [$block findInst [$inst getName]] eq "NULL"} {
        lappend problems "[$inst getName] added"
      }
    }
    odb::dbDatabase_destroy $final_db
    report [expr {[llength $problems] == 0}] spare_kept \
      "[llength $spares] spare cells checked in [file tail $final_def_file][expr {[llength $problems] ? ", [llength $problems] wrong, first [join [lrange $problems 0 2] {; }]" : ", all as placed"}]" \
      "every spare in the routed DEF with its cell, origin, orientation and FIXED status, and no other"
  }
}

# Pins

# Expected ports and widths, from the port tables of the interface description. Widths may be
# written in LANES, which takes the RTL's default, the value that the layouts are built with.
proc rtl_lanes {} {
  set handle [open [file join $::root rtl top pdc_top.sv]]
  set text [read $handle]
  close $handle
  if {![regexp {parameter\s+int\s+LANES\s*=\s*(\d+)} $text -> lanes]} {
    error "no default of LANES in rtl/top/pdc_top.sv"
  }
  return $lanes
}

proc interface_ports {section} {
  set lanes [rtl_lanes]
  set handle [open $::interface_file]
  set lines [split [read $handle] \n]
  close $handle
  set ports [dict create]
  set inside 0
  for {set n 0} {$n < [llength $lines]} {incr n} {
    set line [lindex $lines $n]
    if {[string trim $line] eq $section && [string match ---* [lindex $lines [expr {$n + 1}]]]} {
      set inside 1
      continue
    }
    if {$inside && [string match ---* [lindex $lines [expr {$n + 1}]]] && [string trim $line] ne ""} {
      break
    }
    if {$inside && [regexp {^(\w+)\s+(in|out)\s+([0-9LANES*+-]+)\s} "$line " -> name direction width]} {
      set width [expr [string map [list LANES $lanes] $width]]
      dict set ports $name $width
    }
  }
  if {[dict size $ports] == 0} {
    error "no port table under '$section' in the interface description"
  }
  return $ports
}

set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}

proc pin_sides {bterm} {
  lassign $::die x0 y0 x1 y1
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  lassign [rect_of [$bterm getBBox]] px0 py0 px1 py1
  set sides {}
  if {$py0 <= $y0} {lappend sides S}
  if {$py1 >= $y1} {lappend sides N}
  if {$px0 <= $x0} {lappend sides W}
  if {$px1 >= $x1} {lappend sides E}
  if {$sides eq ""} {
    return inside
  }
  return $sides
}

proc base_name {name} {
  regsub {\[\d+\]$} $name {} name
  return [string map {\\ ""} $name]
}

check pin_count {
  set expected [interface_ports [expr {$level eq "pdc_top" ? "Top-level ports" : "Partition ports"}]]
  set found [dict create]
  foreach bterm $signal_pins {
    dict incr found [base_name [$bterm getName]]
  }
  set problems {}
  dict for {name width} $expected {
    set count [expr {[dict exists $found $name] ? [dict get $found $name] : 0}]
    if {$count != $width} {
      lappend problems "$name $count of $width"
    }
  }
  dict for {name count} $found {
    if {![dict exists $expected $name]} {
      lappend problems "$name not in the interface"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $expected]]
  report [expr {[llength $problems] == 0}] pin_count \
    "[llength $signal_pins] signal pins[expr {[llength $problems] ? ", [join [lrange $problems 0 7] {, }]" : ""}]" \
    "$total as in the interface description"
}

if {$level eq "pdc_chan"} {
  check pin_sides {
    set span [dbu_of $pin_corner_span_um]
    set wrong {}
    set west_most $die_x1
    foreach bterm $signal_pins {
      set sides [pin_sides $bterm]
      set west_most [expr {min($west_most, [[$bterm getBBox] xMin])}]
      if {$sides ne "S" || [[$bterm getBBox] xMin] < $die_x1 - $span} {
        lappend wrong "[$bterm getName] $sides at x [format %.1f [um [[$bterm getBBox] xMin]]]"
      }
    }
    if {[llength $signal_pins] == 0} {
      error "no signal pins"
    }
    report [expr {[llength $wrong] == 0}] pin_sides \
      "[llength $signal_pins] pins, westmost [format %.1f [um [expr {$die_x1 - $west_most}]]] um from the south-east corner[expr {[llength $wrong] ? ", [llength $wrong] misplaced, first [lindex $wrong 0]" : ""}]" \
      "all on the south edge within $pin_corner_span_um um of the south-east corner"
  }
} else {
  # Pin groups by edge, and the channels that the north and south groups sit in
  set channel(N) {}
  set channel(S) {}
  foreach {side west east} {N u_chan0 u_chan1 S u_chan2 u_chan3} {
    if {![catch {list [partition $west] [partition $east]} pair]} {
      lassign $pair west_inst east_inst
      set channel($side) [list [[$west_inst getBBox] xMax] [[$east_inst getBBox] xMin]]
    }
  }
  set groups {
    west  {W}   {phasor_*}
    east  {E}   {phase_*}
    north {N}   {s_axi_*}
    south {S}   {clk rst_n test_mode scan_en scan_in* scan_out*}
    axi   {N S} {axi_clk axi_rst_n}
  }
  set grouped [dict create]
  foreach {group sides patterns} $groups {
    check pins_$group {
      set members {}
      foreach bterm $signal_pins {
        set name [string map {\\ ""} [$bterm getName]]
        foreach pattern $patterns {
          if {[string match $pattern $name] && ![dict exists $grouped $name]} {
            lappend members $bterm
            dict set grouped $name $group
          }
        }
      }
      if {[llength $members] == 0} {
        error "no pin matches $patterns"
      }
      set wrong {}
      set x_min $die_x1
      set x_max $die_x0
      foreach bterm $members {
        set found [pin_sides $bterm]
        if {[llength $found] != 1 || $found ni $sides} {
          lappend wrong "[$bterm getName] $found"
        }
        set x_min [expr {min($x_min, [[$bterm getBBox] xMin])}]
        set x_max [expr {max($x_max, [[$bterm getBBox] xMax])}]
      }
      set target "[join $patterns { }] on edge [join $sides { or }]"
      set measured "[llength $members] pins"
      if {$group in {north south}} {
        set side [string toupper [string index $group 0]]
        if {$channel($side) eq ""} {
          lappend wrong "no $group channel"
        } else {
          lassign $channel($side) channel_x0 channel_x1
          append measured [format ", x %.1f to %.1f um in channel %.1f to %.1f um" [um $x_min] [um $x_max] [um $channel_x0] [um $channel_x1]]
          if {$x_min < $channel_x0 || $x_max > $channel_x1} {
            lappend wrong "outside the $group channel"
          }
        }
        append target ", within the $group channel"
      }
      if {[llength $wrong]} {
        append measured ", [llength $wrong] wrong, first [lindex $wrong 0]"
      }
      report [expr {[llength $wrong] == 0}] pins_$group $measured $target
    }
  }
  check pins_grouped {
    set loose [lmap bterm $signal_pins {
      expr {[dict exists $grouped [string map {\\ ""} [$bterm getName]]] ? [continue] : [$bterm getName]}}]
    report [expr {[llength $loose] == 0}] pins_grouped "[llength $loose] pin(s) outside the groups [lrange $loose 0 4]" "every pin in a group"
  }

  # Strip in front of each partition's pins, up to the nearest partition or the core edge (DR-9)
  foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
    check pins_facing_$name {
      set inst [partition $name]
      set side [pin_edge $inst]
      if {$side ni {S N W E}} {
        error "pins on more than one side ($side)"
      }
      lassign [pin_span $inst] px0 py0 px1 py1
      lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
      switch $side {
        S {set strip [list $px0 $core_y0 $px1 $y0]}
        N {set strip [list $px0 $y1 $px1 $core_y1]}
        W {set strip [list $core_x0 $py0 $x0 $py1]}
        E {set strip [list $x1 $py0 $core_x1 $py1]}
      }
      # Cut the strip at the nearest other partition.
      foreach other $partitions {
        if {$other eq $inst} {
          continue
        }
        lassign [rect_of [$other getBBox]] ox0 oy0 ox1 oy1
        lassign $strip sx0 sy0 sx1 sy1
        if {![overlaps $strip [list $ox0 $oy0 $ox1 $oy1]]} {
          continue
        }
        switch $side {
          S {set strip [list $sx0 [expr {max($sy0, $oy1)}] $sx1 $sy1]}
          N {set strip [list $sx0 $sy0 $sx1 [expr {min($sy1, $oy0)}]]}
          W {set strip [list [expr {max($sx0, $ox1)}] $sy0 $sx1 $sy1]}
          E {set strip [list $sx0 $sy0 [expr {min($sx1, $ox0)}] $sy1]}
        }
      }
      set facing {}
      foreach macro $macros {
        if {[[$macro getMaster] getName] ne $partition_master && [overlaps $strip [halo_rect $macro]]} {
          lappend facing [$macro getName]
        }
      }
      report [expr {[llength $facing] == 0}] pins_facing_$name \
        "pins on side $side, strip [rect_um $strip][expr {[llength $facing] ? " holds [join $facing {, }]" : " clear"}]" \
        "no macro or halo in front of the partition pins"
    }
  }

  # Plain channels between partitions in one row, and the strips to the core's side edges
  check channels {
    set gaps {}
    set problems {}
    foreach {west east} {u_chan0 u_chan1 u_chan2 u_chan3} {
      set west_inst [partition $west]
      set east_inst [partition $east]
      set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
      lappend gaps [format "%s-%s %.1f um" $west $east $gap]
      if {$gap > $channel_max_um || $gap < 0} {
        lappend problems "$west-$east"
      }
      set west_strip [um [expr {[[$west_inst getBBox] xMin] - $core_x0}]]
      set east_strip [um [expr {$core_x1 - [[$east_inst getBBox] xMax]}]]
      lappend gaps [format "core-%s %.1f um" $west $west_strip] [format "%s-core %.1f um" $east $east_strip]
      foreach strip [list $west_strip $east_strip] {
        if {$strip > $channel_max_um || $strip < 0} {
          lappend problems "side strip"
        }
      }
    }
    set spine [um [expr {
      min([[[partition u_chan0] getBBox] yMin], [[[partition u_chan1] getBBox] yMin]) -
      max([[[partition u_chan2] getBBox] yMax], [[[partition u_chan3] getBBox] yMax])}]]
    report [expr {[llength $problems] == 0}] channels \
      "[join $gaps {, }]; spine [format %.1f $spine] um" "plain channels and side strips at most $channel_max_um um"
  }
}

# Scan

# Spare flops are tied off and stay off the chains, so every scan item passes over them by name.
set flops {}
set scan_flops {}
set exempt {}
set plain_flops {}
set spare_flops {}
foreach inst $std_cells {
  set master_name [[$inst getMaster] getName]
  if {![regexp $flop_pattern $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spare_flops $inst
    continue
  }
  lappend flops $inst
  set is_exempt 0
  foreach pattern $exempt_patterns($level) {
    if {[string match $pattern $name]} {
      set is_exempt 1
    }
  }
  if {$is_exempt} {
    lappend exempt $inst
  } elseif {[regexp $scan_flop_pattern $master_name]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}

set listed [lrange [lmap inst $spare_flops {$inst getName}] 0 3]
if {[llength $spare_flops] > [llength $listed]} {
  lappend listed ...
}
puts "spare flops off the chains: [llength $spare_flops] ([join $listed {, }])"

check scan_flops {
  if {[llength $flops] == 0} {
    error "no flops"
  }
  set problems {}
  if {[llength $plain_flops]} {
    lappend problems "[llength $plain_flops] not scan, first [[lindex $plain_flops 0] getName] ([[[lindex $plain_flops 0] getMaster] getName])"
  }
  if {[llength $exempt] > $exempt_max($level)} {
    lappend problems "[llength $exempt] exempt, more than $exempt_max($level)"
  }
  report [expr {[llength $problems] == 0}] scan_flops \
    "[llength $flops] flops, [llength $scan_flops] scan, [llength $exempt] reset flops off the chains[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]" \
    "every flop but the reset flops is sg13g2_sdfrbp(q), at most $exempt_max($level) reset flops"
}

# Single-input, single-output cells (buffers, inverters, delay cells) pass scan and clock
# signals through unchanged in meaning.
set repeater_cache [dict create]
proc repeater_pins {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::repeater_cache $name]} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        lappend inputs [$mterm getName]
      } else {
        lappend outputs [$mterm getName]
      }
    }
    set pins {}
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![regexp $::flop_pattern $name] && ![$master isBlock]} {
      set pins [list [lindex $inputs 0] [lindex $outputs 0]]
    }
    dict set ::repeater_cache $name $pins
  }
  return [dict get $::repeater_cache $name]
}

# Scan inputs that a net reaches through repeaters: {flop INST}, {port NAME} or {partition INST INDEX}.
proc scan_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      set port [string map {\\ ""} [$bterm getName]]
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* $port]} {
        lappend sinks [list port $port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SCD" && [regexp $::scan_flop_pattern $master_name]} {
        lappend sinks [list flop $inst]
      } elseif {$master_name eq $::partition_master && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend sinks [list partition $inst $index]
      } elseif {[llength [set pins [repeater_pins $inst]]] && $pin eq [lindex $pins 0]} {
        lappend queue [[$inst findITerm [lindex $pins 1]] getNet]
      }
    }
  }
  return $sinks
}

# Clock port that drives a clock pin, through repeaters and clock gates.
set clock_cache [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      set root "unconnected"
      break
    }
    if {[dict exists $::clock_cache $net]} {
      set root [dict get $::clock_cache $net]
      break
    }
    lappend path $net
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [string map {\\ ""} [$bterm getName]]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set root "undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    set pins [repeater_pins $inst]
    if {[[$driver getMTerm] getName] eq "GCLK" && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength $pins]} {
      set net [[$inst findITerm [lindex $pins 0]] getNet]
    } else {
      set root "[[$inst getMaster] getName] [$inst getName]"
      break
    }
  }
  foreach visited $path {
    dict set ::clock_cache $visited $root
  }
  return $root
}

check scan_chains {
  set chain_ports {}
  foreach bterm $signal_pins {
    if {[regexp {^scan_in\[(\d+)\]$} [string map {\\ ""} [$bterm getName]] -> index]} {
      lappend chain_ports $index
    }
  }
  set chain_ports [lsort -integer $chain_ports]
  if {[llength $chain_ports] == 0} {
    error "no scan_in ports"
  }
  set on_chain [dict create]
  set problems {}
  set lengths {}
  set unstitched {}
  set total_flops [expr {[llength $flops] + [llength $spare_flops]}]
  foreach index $chain_ports {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    set domains {}
    set through {}
    set last "scan_in\[$index\]"
    set end ""
    for {set step 0} {$step <= $total_flops + 16} {incr step} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set end [expr {[llength $sinks] ? "forks after $last" : "ends after $last"}]
        break
      }
      lassign [lindex $sinks 0] kind object partition_index
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "partition"} {
        set part_name [$object getName]
        lappend through "$part_name.scan_in\[$partition_index\]"
        lappend domains [clock_root [$object findITerm clk]]
        if {![regexp {chan\D{0,3}(\d+)} $part_name -> part] || $part != $index / 4 || $partition_index != $index % 4} {
          lappend problems "scan_in\[$index\] enters $part_name.scan_in\[$partition_index\]"
        }
        set net [[$object findITerm "scan_out\[$partition_index\]"] getNet]
        set last "$part_name.scan_out\[$partition_index\]"
        continue
      }
      if {[dict exists $on_chain $object]} {
        set end "loops at [$object getName]"
        break
      }
      dict set on_chain $object $index
      incr count
      lappend domains [clock_root [$object findITerm CLK]]
      set last [$object getName]
      set net [[$object findITerm Q] getNet]
    }
    set domains [lsort -unique $domains]
    if {$count == 0 && [llength $through] == 0} {
      lappend unstitched $index
      continue
    }
    lappend lengths [list $index $count [llength $through] [join $domains /]]
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "chain $index [expr {[string match scan_out* $end] ? "ends at $end" : $end}]"
    }
    if {$count > $chain_flops_max} {
      lappend problems "chain $index holds $count flops"
    }
    if {[llength $domains] != 1} {
      lappend problems "chain $index spans clocks [join $domains {, }]"
    }
  }
  set missing [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : $inst}}]
  set stray [lmap inst [concat $exempt $spare_flops] {expr {[dict exists $on_chain $inst] ? $inst : [continue]}}]
  if {[llength $missing]} {
    set missing_masters [lsort -unique [lmap inst $missing {[$inst getMaster] getName}]]
    lappend problems "[llength $missing] scan flops on no chain ([join $missing_masters {, }]), first [[lindex $missing 0] getName]"
  }
  if {[llength $stray]} {
    set first [lindex $stray 0]
    lappend problems "[expr {$first in $spare_flops ? "spare" : "reset"}] flop [$first getName] on a chain"
  }
  if {[llength $unstitched] == [llength $chain_ports] && [llength $scan_flops] > 0} {
    report 0 scan_chains "not stitched, no scan_in port reaches a scan input" \
      "every scan flop on a chain of at most $chain_flops_max flops in one clock domain"
  } else {
    if {[llength $unstitched]} {
      lappend problems "scan_in [join $unstitched {, }] reach no scan input"
    }
    set longest [lindex [lsort -integer -index 1 $lengths] end]
    set through_count [llength [lmap entry $lengths {expr {[lindex $entry 2] ? 1 : [continue]}}]]
    set per_clock [dict create]
    foreach entry $lengths {
      dict incr per_clock [lindex $entry 3]
    }
    set summary [format "%d chains, %d flops on them, longest chain %d with %d" \
      [llength $lengths] [dict size $on_chain] [lindex $longest 0] [lindex $longest 1]]
    if {$through_count} {
      append summary ", $through_count through partitions"
    }
    append summary ", chains per clock [join [lmap {clock count} $per_clock {format "%s %d" $clock $count}] {, }]"
    report [expr {[llength $problems] == 0}] scan_chains \
      "$summary[expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : ""}]" \
      "every scan flop on a chain of at most $chain_flops_max flops in one clock domain"
  }
}

check scan_enable {
  set wrong {}
  foreach inst $scan_flops {
    set root [clock_root [$inst findITerm SCE]]
    if {$root ne "scan_en"} {
      lappend wrong "[$inst getName] from $root"
    }
  }
  report [expr {[llength $wrong] == 0 && [llength $scan_flops] > 0}] scan_enable \
    "[llength $scan_flops] scan flops, [llength $wrong] not on scan_en[expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]" \
    "every scan flop's SCE from scan_en"
}

# Routing layers

set tech [$db getTech]
set layer_max_level [[$tech findLayer $signal_layer_max] getRoutingLevel]

check routing_settings {
  set found {}
  foreach file $settings_files {
    if {![file readable $file]} {
      error "cannot read $file"
    }
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
      regsub {#.*} $line {} line
      if {[regexp {set_routing_layers.*-signal\s+\S+-(\S+)} $line -> layer] ||
          [regexp {(?:MAX_ROUTING_LAYER|max_routing_layer|top_routing_layer)\)?\s*(?:\?=|:=|=|\s)\s*["\{]?(\w+)} $line -> layer] ||
          [regexp {(?:-top_routing_layer|-max_routing_layer)\s+["\{]?(\w+)} $line -> layer]} {
        lappend found [list [file tail $file] $layer]
      }
      foreach {-> option layers} [regexp -all -inline {(-hor_layers|-ver_layers)\s+(\{[^\}]*\}|\S+)} $line] {
        foreach layer [string trim $layers "{}"] {
          lappend found [list "[file tail $file] pins" $layer]
        }
      }
    }
  }
  if {[llength [lmap entry $found {expr {[string match "* pins" [lindex $entry 0]] ? [continue] : $entry}}]] == 0} {
    error "no top routing layer in [llength $settings_files] settings file(s)"
  }
  set wrong {}
  foreach entry $found {
    lassign $entry file layer
    set layer_object [$tech findLayer $layer]
    if {$layer_object eq "NULL" || [$layer_object getRoutingLevel] > $layer_max_level} {
      lappend wrong "$file $layer"
    }
  }
  report [expr {[llength $wrong] == 0}] routing_settings \
    [join [lsort -unique [lmap entry $found {join $entry ": "}]] ", "] "signal routing up to $signal_layer_max"
}

check pin_layers {
  set wrong {}
  set layers {}
  foreach bterm $signal_pins {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lappend layers [$layer getName]
        if {[$layer getRoutingLevel] > $layer_max_level || [$layer getRoutingLevel] == 0} {
          lappend wrong "[$bterm getName] [$layer getName]"
        }
      }
    }
  }
  # the partition abstract as the top sees it
  foreach master [lsort -unique [lmap inst $partitions {$inst getMaster}]] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_max_level} {
            lappend wrong "[$master getName]/[$mterm getName] [$layer getName]"
          }
        }
      }
    }
  }
  report [expr {[llength $wrong] == 0 && [llength $layers] > 0}] pin_layers \
    "signal pins on [join [lsort -unique $layers] {, }][expr {[llength $wrong] ? ", [llength $wrong] above, first [lindex $wrong 0]" : ""}]" \
    "no signal pin above $signal_layer_max"
}

if {[dict size $partition_aliases]} {
  puts "Note: partitions found under other names: [join [lmap {name found} $partition_aliases {format "%s as %s" $name $found}] {, }]"
}

finish
