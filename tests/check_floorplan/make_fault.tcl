# One broken copy of a placed DEF: FAULT, FAULT_IN and FAULT_OUT, with the check's FP_LEFS

foreach file $::env(FP_LEFS) {
  read_lef $file
}
read_def $::env(FAULT_IN)
set db [ord::get_db]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

proc first_inst {pattern} {
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

proc first_logic_cell {} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [string match sg13g2_nand* [$master getName]]} {
      return $inst
    }
  }
  error "no logic cell"
}

# Partition copy by name, or by the generate index the netlist gave it
proc partition {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  regexp {(\d+)$} $name -> number
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "pdc_chan" && [regexp "chan\\\[$number\\\]" [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no instance $name"
}

# Fixed macros are released for the change and fixed again.
proc move {inst x y {orient ""}} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Turn an instance in place, keeping its lower-left corner.
proc turn {inst orient} {
  set box [$inst getBBox]
  move $inst [$box xMin] [$box yMin] $orient
}

# Spare cells whose names match, in name order
proc spare_cells {pattern} {
  set found [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] == 0} {
    error "no instance named $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc first_signal_pin {pattern} {
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      return $bterm
    }
  }
  error "no pin $pattern"
}

# Replace the pin's shapes by one square on the given edge and layer.
proc move_pin {bterm edge layer_name} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set size [expr {$::dbu / 2}]
  set x [$box xMin]
  set y [$box yMin]
  switch $edge {
    N {set y [expr {[$die yMax] - $size}]}
    S {set y [$die yMin]}
    E {set x [expr {[$die xMax] - $size}]}
    W {set x [$die xMin]}
    same {}
  }
  if {$layer_name eq ""} {
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  } else {
    set layer [[$::db getTech] findLayer $layer_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + $size}] [expr {$y + $size}]
  $bpin setPlacementStatus PLACED
}

switch $::env(FAULT) {
  amplitude_memory_in_r0 {
    turn [first_inst RM_IHPSG13_2P_512x16*] R0
  }
  top_memory_in_mx {
    turn [first_inst RM_IHPSG13_2P_512x32*] MX
  }
  partition_in_r0 {
    turn [partition u_chan1] R0
  }
  pin_on_north_edge {
    move_pin [first_signal_pin in_data*] N ""
  }
  phasor_pin_on_east_edge {
    move_pin [first_signal_pin phasor_data*] E ""
  }
  pin_on_topmetal1 {
    move_pin [first_signal_pin out_*] same TopMetal1
  }
  memories_abut {
    # lane 1's amplitude memory moved against lane 0's, as the outline before the memory gap had it
    set memories [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [lmap inst [$block getInsts] {expr {[string match RM_IHPSG13_2P_512x16* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
    set west [[lindex $memories 0] getBBox]
    set east [lindex $memories 1]
    move $east [$west xMax] [[$east getBBox] yMin]
  }
  cell_in_halo {
    # just beside the memory, inside its halo
    set memory [[first_inst RM_IHPSG13_2P_*] getBBox]
    set cell [first_logic_cell]
    move $cell [$memory xMax] [expr {[$memory yMin] + 10 * $dbu}]
  }
  memory_facing_pins {
    # slide the memory nearest the centre gap under u_chan0's pins
    set partition [partition u_chan0]
    set pin_x [[$partition getBBox] xMax]
    foreach iterm [$partition getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set pin_x [expr {min($pin_x, [[$iterm getBBox] xMin])}]
      }
    }
    set nearest ""
    foreach inst [$block getInsts] {
      if {[string match RM_IHPSG13_2P_512x32* [[$inst getMaster] getName]] && [[$inst getBBox] xMax] <= $pin_x + 50 * $dbu} {
        if {$nearest eq "" || [[$inst getBBox] xMax] > [[$nearest getBBox] xMax]} {
          set nearest $inst
        }
      }
    }
    set box [$nearest getBBox]
    move $nearest [expr {[$box xMin] + $pin_x - [$box xMax] + 20 * $dbu}] [$box yMin]
  }
  channel_widened {
    foreach name {u_chan1 u_chan3} {
      set inst [partition $name]
      move $inst [expr {[[$inst getBBox] xMin] + 20 * $dbu}] [[$inst getBBox] yMin]
    }
  }
  extra_plain_flop {
    set cell [first_logic_cell]
    set flop [odb::dbInst_create $block [$db findMaster sg13g2_dfrbp_1] fault_plain_flop]
    $flop setOrient [$cell getOrient]
    $flop setLocation [[$cell getBBox] xMin] [[$cell getBBox] yMin]
    $flop setPlacementStatus PLACED
  }
  half_the_cells_removed {
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isCore] && [incr count] % 2 == 0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  chain_broken {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
        [$inst findITerm SCD] disconnect
        break
      }
    }
  }
  spare_group_removed {
    foreach inst [spare_cells spare_g00_*] {
      odb::dbInst_destroy $inst
    }
  }
  half_the_groups_removed {
    foreach inst [spare_cells spare_g*] {
      if {[regexp {^spare_g\d*[13579]_} [$inst getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  spare_cell_removed {
    odb::dbInst_destroy [lindex [spare_cells spare_g00_xor2_*] 0]
  }
  spare_unfixed {
    [lindex [spare_cells spare_g00_*] 0] setPlacementStatus PLACED
  }
  spare_input_untied {
    [[lindex [spare_cells spare_g00_nand2_*] 0] findITerm A] disconnect
  }
  spare_tied_across_groups {
    # a NAND2 input of group 0 on a high tie of group 1
    set net [[[lindex [spare_cells spare_g01_tiehi_*] 0] findITerm L_HI] getNet]
    set iterm [[lindex [spare_cells spare_g00_nand2_*] 0] findITerm B]
    $iterm disconnect
    $iterm connect $net
  }
  spare_in_halo {
    set memory [[first_inst RM_IHPSG13_2P_*] getBBox]
    move [lindex [spare_cells spare_g00_*] 0] [expr {[$memory xMax] + 2 * $dbu}] [expr {[$memory yMin] + 10 * $dbu}]
  }
  spare_off_row {
    # half a row up
    set inst [lindex [spare_cells spare_g00_*] 0]
    set box [$inst getBBox]
    move $inst [$box xMin] [expr {[$box yMin] + [$box getDY] / 2}]
  }
  spare_flop_renamed {
    # a spare flop under a name that the scan items do not pass over
    [lindex [spare_cells spare_g00_sdfrbp_*] 0] rename fault_scan_flop
  }
  spare_moved {
    # two sites east in the routed copy
    set inst [lindex [spare_cells spare_g00_*] 0]
    set box [$inst getBBox]
    move $inst [expr {[$box xMin] + 2 * [[lindex [$block getRows] 0] getSpacing]}] [$box yMin]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_OUT)
