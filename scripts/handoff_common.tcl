# Files and libraries shared by the hand-off scripts, which run in openroad or sta

set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "build/handoff_work"}]
set threads [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ihp $::env(PDK_ROOT)/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
file mkdir $work

# Liberty of one corner; the top takes the handed-over view of the partition
proc read_corner_liberty {level corner} {
    read_liberty $::platform/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    foreach sram $::srams {
        read_liberty $::ihp/libs.ref/sg13g2_sram/lib/${sram}_$::sram_corner($corner).lib
    }
    if {$level eq "pdc_top"} {
        read_liberty $::handoff/pdc_chan_$corner.lib
    }
}

# The handed-over DEF in a database of its own, read as sign-off reads it
proc read_level_layout {level} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach sram $::srams {
        read_lef $::ihp/libs.ref/sg13g2_sram/lef/$sram.lef
    }
    if {$level eq "pdc_top"} {
        read_lef $::handoff/pdc_chan.lef
    }
    read_def $::handoff/$level.def

    # The layout is flat, and a name from a kept module holds slashes. Where the tree builder escaped
    # them, they are taken plain, as sign-off takes them, so that netlist and parasitics agree.
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
        }
    }
}

# Parasitics from a file. Where it names '|' as its divider, a slash is part of a flat name, and the
# timer is told so while it reads.
proc read_parasitics {path} {
    set channel [open $path]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER (\S)} $line -> divider]} break
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}
