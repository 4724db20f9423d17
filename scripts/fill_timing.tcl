# Extraction with fill, or timing on it, of one level: one step, corner and mode a session (scripts/fill_timing.py)

proc fail {message} {
    puts stderr "fill timing: $message"
    exit 1
}

# The common settings fix the thread count, and the session keeps the one it was started with.
set threads [thread_count]
source flow/common.tcl
set_thread_count $threads

set step $::env(FILL_TIMING_STEP)
set out $::env(FILL_TIMING_OUT)
array set corner_name {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_physical_views

if {$step eq "extract"} {
    read_def [expr {[info exists ::env(FILL_TIMING_DEF)] ? $::env(FILL_TIMING_DEF) : "$build/final.def"}]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Fill as ground stripes
    # The extraction leaves fill shapes of the database out, so every fill square is added as a stripe of the
    # ground net. Fill that floats couples less, which makes grounded fill the pessimistic case for setup.
    set count 0
    if {$::env(FILL_TIMING_SHAPES) ne ""} {
        set ground [$block findNet VSS]
        if {$ground eq "NULL"} { fail "$build/final.def has no net VSS" }
        set stripes [odb::dbSWire_create $ground ROUTED]
        set file [open $::env(FILL_TIMING_SHAPES)]
        while {[gets $file line] >= 0} {
            if {[string match "#*" $line]} continue
            if {[scan $line "%s %d %d %d %d%s" layer x1 y1 x2 y2 rest] != 5} {
                fail "unparsed line in $::env(FILL_TIMING_SHAPES): $line"
            }
            if {![info exists layers($layer)]} {
                set layers($layer) [$tech findLayer $layer]
                if {$layers($layer) eq "NULL" || [$layers($layer) getType] ne "ROUTING"} {
                    fail "$layer is no routing layer of the technology"
                }
            }
            odb::dbSBox_create $stripes $layers($layer) $x1 $y1 $x2 $y2 STRIPE
            incr count
        }
        close $file
    }
    puts "fill shapes added as ground stripes: $count"

    # One nominal extraction with the via resistances of the flow's own
    if {![regexp {foreach \{layer ohms\} \{([^\}]+)\}} [info body extract_for_timing] -> vias]} {
        fail "no via resistances found in extract_for_timing of flow/common.tcl"
    }
    foreach {layer ohms} $vias {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    file mkdir $out/parasitics $out/layout
    write_spef $out/parasitics/nominal.spef
    write_verilog $out/layout/final.v

    # Corner copies
    # The flat netlist keeps a slash in some net names (the top's kept limiter module), so the divider
    # becomes a bar, which lets the timer read those names whole.
    set file [open $out/parasitics/nominal.spef]
    set nominal [read $file]
    close $file
    if {![regsub {\*DIVIDER /} $nominal {*DIVIDER |} nominal]} { fail "nominal.spef gives no divider" }
    foreach corner {slow typ fast} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $capacitance_scale($corner) PF" scaled]} {
            fail "nominal.spef gives no capacitance unit of 1 PF to scale"
        }
        set file [open $out/parasitics/$corner_name($corner).spef w]
        puts -nonewline $file $scaled
        close $file
    }
    exit 0
}

# Timing of one corner and mode
set mode $::env(FILL_TIMING_MODE)
read_timing_views
read_verilog $out/layout/final.v
link_design $level
read_spef $out/parasitics/$corner_name($corner).spef

# Every driver with a load must be annotated. Drivers of unconnected pins have no net in the SPEF.
set unannotated 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set name [string map {\\ {}} $name]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        continue
    }
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
        puts "unannotated driver with loads: $name"
    }
}

# Constraints after the tree, read once the parasitics are in, so that the port reference sees them
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# Worst path of a selection, or "-" where it holds no timed path
proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return -
    }
    format %.6f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

set result [open $out/timing_${mode}_$corner.txt w]
puts $result "# generated by scripts/fill_timing.tcl: $level, mode $mode, corner $corner, $out"
puts $result "unannotated\t$unannotated"
puts $result "setup\t[worst max]"
puts $result "hold\t[worst min]"

# Path groups
set groups {}
if {$level eq "pdc_top"} {
    lappend groups {phasor inputs} [list -from [get_ports phasor_*]]
    lappend groups {phase outputs} [list -to [get_ports phase_*]]
    lappend groups {AXI inputs} [list -from [get_ports s_axi_* -filter "direction == input"]]
    lappend groups {AXI outputs} [list -to [get_ports s_axi_* -filter "direction == output"]]
    lappend groups {AXI input to output} [list -from [get_ports s_axi_* -filter "direction == input"] \
        -to [get_ports s_axi_* -filter "direction == output"]]
    lappend groups {partition pins in} [list -to [get_pins u_chan*/in_*]]
    lappend groups {partition pins out} [list -from [get_pins u_chan*/out_*]]
} else {
    lappend groups {in_* inputs} [list -from [get_ports in_*]]
    lappend groups {cfg_* inputs} [list -from [get_ports cfg_*]]
    lappend groups {rst_n input} [list -from [get_ports rst_n]]
    lappend groups {out_* outputs} [list -to [get_ports out_*]]
}
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
lappend groups {memory reads} [list -from $memories]
lappend groups {memory inputs} [list -to [get_pins -of_objects $memories -filter "direction == input"]]
lappend groups {clock gate enables} \
    [list -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "name == GATE"]]
foreach {name selection} $groups {
    puts $result "group\t$name\t[worst max {*}$selection]\t[worst min {*}$selection]"
}

# Nets of the worst setup path, and of every setup path within reach of the floor for the fill's keep-out
proc path_nets {end} {
    set nets {}
    foreach point [get_property $end points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ni {"" NULL}} { lappend nets [get_full_name $net] }
    }
    return $nets
}
set path [lindex [lsort -real -index 1 [lmap end [find_timing_paths -path_delay max -group_path_count 1 \
    -endpoint_path_count 1] { list $end [get_property $end slack] }]] 0 0]
if {$path ne ""} {
    puts $result "path\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
    foreach net [lsort -unique [path_nets $path]] {
        puts $result "net\t$net"
    }
}
if {[info exists ::env(FILL_TIMING_NEAR)]} {
    set near {}
    foreach end [find_timing_paths -path_delay max -slack_max $::env(FILL_TIMING_NEAR) -group_path_count 1000000 \
        -endpoint_path_count 1] {
        lappend near {*}[path_nets $end]
    }
    foreach net [lsort -unique $near] {
        puts $result "near\t$net"
    }
}
close $result
