# Synthesis of the ECO 2 terms module onto the gate kinds that every spare group holds:
# gatesyn tools/synth_terms.tcl SOURCE OUTDIR

lassign $argv source outdir
file mkdir $outdir
set_thread_count 1

set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef

# Spare kinds only
# The mapper needs a buffer as well, so the groups' buf_2 stays free; the connection list refuses any
# gate outside the four kinds that the change may use.
set spare_kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_buf_2}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $spare_kinds} {
        lappend barred $name
    }
}
set_dont_use $barred

read_rtl -top pdc_eco2_terms $source
synthesize -goal area
write_netlist $outdir/terms.v
report_cell_usage -flat > $outdir/terms_cells.rpt
