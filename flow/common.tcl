# Libraries and settings shared by the layout stages

set level $::env(LEVEL)
set build build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

set_thread_count 8

# The cells' LEF and Liberty are the platform's, which sign-off reads too: its technology LEF names the
# top via rules apart from the kit's own copy.
proc read_physical_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach sram $::srams {
        read_lef $::ihp/sg13g2_sram/lef/$sram.lef
    }
    if {$::level eq "pdc_top"} {
        read_lef build/pdc_chan/pdc_chan.lef
    }
}

# Liberty of one corner
proc read_timing_views {} {
    read_liberty $::platform/lib/sg13g2_stdcell_$::cell_corner($::corner).lib
    foreach sram $::srams {
        read_liberty $::ihp/sg13g2_sram/lib/${sram}_$::sram_corner($::corner).lib
    }
    if {$::level eq "pdc_top"} {
        read_liberty build/pdc_chan/pdc_chan_$::corner.lib
    }
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_timing_views
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Constraints and wire parasitics for timing in a stage
proc read_constraints {{mode func}} {
    read_sdc constraints/${::level}_$mode.sdc
    source $::platform/setRC.tcl
}
