# Broken copies of the placed DEFs must each fail the floorplan check

set root [file normalize [file join [file dirname [info script]] .. ..]]
set check [file join $root scripts check_floorplan.tcl]
set mutate [file join $root tests check_floorplan make_fault.tcl]
set work [expr {[info exists ::env(FP_FAULT_DIR)] ? $::env(FP_FAULT_DIR) : [file join $root build check_fp faults]}]
file mkdir $work
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]

# fault, and the check that must turn from PASS to FAIL
set faults {
  pdc_chan {
    half_the_cells_removed utilization
    half_the_cells_removed utilization_spares
    routing_above_metal5   routing_settings
    amplitude_memory_in_r0 memories_south
    pin_on_north_edge      pin_sides
    pin_on_topmetal1       pin_layers
    cell_in_halo           keepouts
    memories_abut          keepouts
    extra_plain_flop       scan_flops
    chain_broken           scan_chains
    spare_group_removed      spare_count
    spare_cell_removed       spare_mix
    spare_input_untied       spare_ties
    spare_tied_across_groups spare_ties
    spare_unfixed            spare_status
    half_the_groups_removed  spare_spread
    spare_in_halo            spare_placement
    spare_off_row            spare_placement
    spare_moved              spare_kept
    spare_flop_renamed       scan_chains
    spare_flop_renamed       scan_enable
  }
  pdc_top {
    half_the_cells_removed  utilization
    half_the_cells_removed  utilization_spares
    partition_in_r0         placement_u_chan1
    top_memory_in_mx        memory_row
    phasor_pin_on_east_edge pins_west
    memory_facing_pins      pins_facing_u_chan0
    channel_widened         channels
    cell_in_halo            keepouts
    extra_plain_flop        scan_flops
    spare_group_removed      spare_count
    spare_cell_removed       spare_mix
    spare_input_untied       spare_ties
    spare_tied_across_groups spare_ties
    spare_unfixed            spare_status
    half_the_groups_removed  spare_spread
    spare_in_halo            spare_placement
    spare_off_row            spare_placement
    spare_moved              spare_kept
    spare_flop_renamed       scan_chains
    spare_flop_renamed       scan_enable
  }
}
# faults made in the routed DEF rather than the placed one
set final_faults {spare_moved}

# Runs the check and returns its exit code and its output. With pending 0 the list of known misses
# is left out, so that a listed check must fail the exit code.
proc run_check {level def final_def {pending 1}} {
  set ::env(FP_LEVEL) $level
  set ::env(FP_DEF) $def
  set ::env(FP_FINAL_DEF) $final_def
  if {$pending} {
    unset -nocomplain ::env(FP_PENDING)
  } else {
    set ::env(FP_PENDING) [file join $::work none.pending]
    close [open $::env(FP_PENDING) w]
  }
  set code [catch {exec $::openroad -exit -no_init $::check 2>@1} output options]
  if {$code} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} {
      set code 1
    }
  }
  return [list $code $output]
}

# PASS, FAIL, PENDING or missing for one check, and its line
proc verdict_of {output name} {
  set line [lsearch -inline -regexp [split $output \n] "^(PASS|FAIL)( \\(pending: .*\\))? $name "]
  if {$line eq ""} {
    return [list missing ""]
  }
  if {[string match "FAIL (pending: *" $line]} {
    return [list PENDING $line]
  }
  return [list [lindex $line 0] $line]
}

proc lefs_for {level} {
  if {[info exists ::env(FP_LEFS_$level)]} {
    return $::env(FP_LEFS_$level)
  }
  set kit [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]
  set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2]
  set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef]
  if {$level eq "pdc_top"} {
    set abstract [file join $::work pdc_chan.lef]
    file copy -force [file join $::root build pdc_chan pdc_chan.lef] $abstract
    lappend lefs $abstract
  }
  return $lefs
}

# settings files as the check finds them
if {[info exists ::env(FP_SETTINGS)] && $::env(FP_SETTINGS) ne ""} {
  set settings_files $::env(FP_SETTINGS)
} else {
  set settings_files [lsort [concat [glob -nocomplain [file join $root flow *.tcl]] [glob -nocomplain [file join $root flow *.mk]]]]
}
set ::env(FP_SETTINGS) $settings_files

set passed 0
set failed 0
foreach {level cases} $faults {
  if {[info exists ::env(FP_LEVELS)] && $level ni $::env(FP_LEVELS)} {
    puts "SKIP $level: not in FP_LEVELS"
    continue
  }
  set def [expr {[info exists ::env(FP_DEF_$level)] ? $::env(FP_DEF_$level) : [file join $root build $level placed.def]}]
  set final_def [expr {[info exists ::env(FP_FINAL_DEF_$level)] ? $::env(FP_FINAL_DEF_$level) : [file join $root build $level final.def]}]
  # Work on copies, so that a rebuild in the meantime cannot mix two layouts.
  if {[catch {
    set snapshot [file join $work $level.placed.def]
    file copy -force $def $snapshot
    set def $snapshot
    set snapshot [file join $work $level.final.def]
    file copy -force $final_def $snapshot
    set final_def $snapshot
    set ::env(FP_LEFS) [lefs_for $level]
  } message]} {
    foreach {fault name} $cases {
      puts "FAIL $level $fault: cannot take the placed and routed DEFs ($message)"
      incr failed
    }
    continue
  }
  lassign [run_check $level $def $final_def] code baseline
  set made {}
  foreach {fault name} $cases {
    if {[info exists ::env(FP_FAULTS)] && $fault ni $::env(FP_FAULTS)} {
      puts "SKIP $level $fault: not in FP_FAULTS"
      continue
    }
    set before [lindex [verdict_of $baseline $name] 0]
    # A check listed as pending already fails on the placed DEF, so the broken copy is judged without
    # the list.
    set pending [expr {$before ne "PENDING"}]
    if {$fault eq "routing_above_metal5"} {
      # the flow settings with Metal5 raised to TopMetal1
      set settings {}
      foreach file $settings_files {
        set copy [file join $work [file tail $file]]
        set handle [open $file]
        set text [string map {Metal5 TopMetal1} [read $handle]]
        close $handle
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        lappend settings $copy
      }
      set ::env(FP_SETTINGS) $settings
      lassign [run_check $level $def $final_def $pending] code output
      set ::env(FP_SETTINGS) $settings_files
    } else {
      set in_final [expr {$fault in $final_faults}]
      set out [file join $work $level.$fault.def]
      # A fault that serves two checks is made once.
      if {$fault ni $made} {
        file delete $out
        set ::env(FAULT) $fault
        set ::env(FAULT_IN) [expr {$in_final ? $final_def : $def}]
        set ::env(FAULT_OUT) $out
        if {[catch {exec $openroad -exit -no_init $mutate 2>@1} message] || ![file exists $out]} {
          puts "FAIL $level $fault: broken copy not written ([lindex [split [string trim $message] \n] end])"
          incr failed
          continue
        }
        lappend made $fault
      }
      if {$in_final} {
        lassign [run_check $level $def $out $pending] code output
      } else {
        lassign [run_check $level $out $final_def $pending] code output
      }
    }
    lassign [verdict_of $output $name] after line
    if {$before in {PASS PENDING} && $after eq "FAIL" && $code != 0} {
      puts "PASS $level $fault: $name [expr {$pending ? "turned FAIL" : "pending, FAIL without the list"}], exit $code"
      puts "     [string range $line 0 220]"
      incr passed
    } else {
      puts "FAIL $level $fault: $name $before on the placed DEF, $after on the broken copy, exit $code"
      incr failed
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]
