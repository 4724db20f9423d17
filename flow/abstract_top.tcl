# Abstract and timing views of the routed top, one corner per session, from the hand-off's files

source flow/common.tcl
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "build/handoff_work"}]

# The views are made from the copies in the hand-off, so that they describe the same layout as the
# DEF, netlist and parasitics beside them while the layout folders are rebuilt.
read_db $handoff/pdc_top.odb
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram $srams {
    read_liberty $ihp/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
read_liberty $handoff/pdc_chan_$corner.lib

# Abstract with pins, supply pins and obstructions
# Every layer that the top uses is blocked over the whole block, its pins aside: signals on Metal2 to
# Metal4 at the edges, VDD and VSS on the TopMetal2 straps and ring.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/pdc_top.lef
}

# Timing model
# The top's constraints give every input a driving cell, which the model would count into every arc,
# so that command is held back while the functional constraints of this corner are read. Their port
# budgets are already resolved to numbers. The parasitics are the hand-off's of this corner, in the
# form that names '|' as the divider, which matches the database's names.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $handoff/pdc_top_func_$corner.sdc
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $work/pdc_top_def_$corner.spef
report_parasitic_annotation
write_timing_model -library_name pdc_top_$corner $handoff/pdc_top_$corner.lib
