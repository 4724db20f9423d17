# Synthesis of one level: gatesyn tools/synth.tcl LEVEL FILELIST OUTDIR

lassign $argv level filelist outdir
file mkdir $outdir
set_thread_count 8

# Libraries at the slow corner
set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    read_liberty $ihp/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# The partition is laid out on its own and placed four times, so the top sees it through its timing
# view, and the netlist names it without parameters.
if {$level eq "pdc_top"} {
    read_liberty build/pdc_chan/pdc_chan_slow.lib
}
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef -library $ihp/sg13g2_sram/lef/$sram.lef
}

# Cells
# Every register maps to sg13g2_dfrbp_1, which the scan step swaps for sg13g2_sdfrbpq_1 in place (with
# an inverter where Q_N is used). Clock gates come only from the RTL's wrapper.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold}

# Registers stay as written, so that the sign-off register check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
proc read_list {path} {
    set words {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        regsub {//.*|#.*} $line {} line
        lappend words {*}$line
    }
    close $channel
    set files {}
    set options {}
    foreach word $words {
        if {[string match +incdir+* $word]} {
            lappend options -include [string range $word 8 end]
        } elseif {[string match +define+* $word]} {
            lappend options -define [string range $word 8 end]
        } else {
            lappend files $word
        }
    }
    return [list $options $files]
}
lassign [read_list $filelist] options files
if {$level eq "pdc_top"} {
    lappend options -blackbox pdc_chan
}
read_rtl -top $level {*}$options {*}$files

if {$level eq "pdc_top"} {
    set_reset_inputs {rst_n axi_rst_n}

    # The reset synchronizers, the two-flop synchronizers and the reset copies keep their modules,
    # so that the scan step can find their flops and leave them off the chains.
    set_keep_hierarchy pdc_reset_sync pdc_reset_ctrl pdc_sync_2ff
} else {
    set_reset_inputs {rst_n}
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

synthesize

write_netlist $outdir/synth.v
report_cell_usage -flat > $outdir/synth_cells.rpt
report_design_area > $outdir/synth_area.rpt
report_checks -path_count 20 > $outdir/synth_timing.rpt
report_wns > $outdir/synth_wns.rpt
