# Wire RC of the global-route estimate fitted to extraction, over the long signal nets of a level
#
# LEVEL=pdc_top LONG_NET_STEP=routed $(PNR) scripts/long_net_rc.tcl
# LEVEL=pdc_top $(PNR) scripts/long_net_rc.tcl
# The first run reads final.odb for the routed length by layer and the via count of every net. The
# second reads grt.odb, estimates its parasitics from the global routes, fits each layer's values to
# final.spef with scripts/long_net_rc.py and estimates again with the fitted values. LONG_NET_MIN
# (um, default 300) sets the shortest net, LONG_NET_OUT the folder (default build/LEVEL/long_net_rc),
# LONG_NET_SPEF the extraction (default build/LEVEL/final.spef, nominal), LONG_NET_THREADS the threads,
# LONG_NET_RC a file of values to estimate with in place of the fit.

source flow/common.tcl
if {[info exists ::env(LONG_NET_THREADS)]} {
    set_thread_count $::env(LONG_NET_THREADS)
}
set step [expr {[info exists ::env(LONG_NET_STEP)] ? $::env(LONG_NET_STEP) : "estimate"}]
set out [expr {[info exists ::env(LONG_NET_OUT)] ? $::env(LONG_NET_OUT) : "$build/long_net_rc"}]
set minimum [expr {[info exists ::env(LONG_NET_MIN)] ? $::env(LONG_NET_MIN) : 300}]
set spef [expr {[info exists ::env(LONG_NET_SPEF)] ? $::env(LONG_NET_SPEF) : "$build/final.spef"}]
set fitter [file join [file dirname [file normalize [info script]]] long_net_rc.py]
file mkdir $out

# Signal nets, clock and supply nets left out
proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        lappend nets $net
    }
    return $nets
}

proc write_pins {nets file} {
    set channel [open $file w]
    foreach net $nets {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]@[[[$iterm getInst] getMaster] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        puts $channel "[$net getName]\t[$net getSigType]\t[join [lsort $pins] { }]"
    }
    close $channel
}

proc sta_nets {nets} {
    lmap net $nets {get_nets -quiet [$net getName]}
}

if {$step eq "routed"} {
    load_stage final
    set nets [signal_nets]
    report_wire_length -net [sta_nets $nets] -detailed_route -verbose -file $out/routed_lengths.txt
    write_pins [[ord::get_db_block] getNets] $out/routed_pins.txt
    exit
}

load_stage grt
set nets [signal_nets]
report_wire_length -net [sta_nets $nets] -global_route -verbose -file $out/grt_lengths.txt
write_pins [[ord::get_db_block] getNets] $out/grt_pins.txt

# Platform values
source $platform/setRC.tcl
estimate_parasitics -global_routing -spef_file $out/estimate_platform.spef

# Length of wire and count of vias as the estimate takes them
# Each pass gives one layer 1 pF and 1 kohm per um and every other layer and via nothing, so that a
# net's capacitance in the pass is its estimated length on that layer. The last pass counts vias.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias {Via1 Via2 Via3 Via4}
foreach unit [concat $layers vias] {
    foreach layer $layers {
        set value [expr {$layer eq $unit ? 1.0 : 0.0}]
        set_layer_rc -layer $layer -capacitance $value -resistance $value
    }
    foreach via $vias {
        set_layer_rc -via $via -resistance [expr {$unit eq "vias" ? 1.0 : 0.0}]
    }
    estimate_parasitics -global_routing -spef_file $out/unit_$unit.spef
}

# Fit and estimate with the fitted values
# With LONG_NET_RC the values of that file are taken as they are, to check committed values against a
# new layout's extraction.
set label [expr {[info exists ::env(LONG_NET_LABEL)] ? [list --label $::env(LONG_NET_LABEL)] : {}}]
if {[info exists ::env(LONG_NET_RC)]} {
    file copy -force $::env(LONG_NET_RC) $out/fitted_rc.tcl
} else {
    exec python3 $fitter fit --folder $out --extracted $spef --minimum $minimum {*}$label >@ stdout 2>@ stderr
}
source $platform/setRC.tcl
source $out/fitted_rc.tcl
estimate_parasitics -global_routing -spef_file $out/estimate_fitted.spef
exec python3 $fitter report --folder $out --extracted $spef --minimum $minimum >@ stdout 2>@ stderr
