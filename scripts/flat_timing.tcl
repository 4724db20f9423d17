# Flat timing of pdc_top with its four pdc_chan placements, one corner a session

proc fail {message} {
    puts stderr "flat timing: $message"
    exit 1
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

# Leaf pins inside the instance on the net of one of its pins: loads of an input, drivers of an output
proc inner_pins {pin instance direction} {
    set found {}
    # The partition's net of a port carries the port's name.
    foreach net [concat [get_nets -quiet [get_full_name $pin]] [get_nets -quiet -of_objects $pin]] {
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {![string match $instance/* [get_full_name $leaf]] || [get_property $leaf is_hierarchical]} continue
            # Antenna diodes have no timing, and asking for their arrival crashes the timer.
            if {[string match *antenna* [get_property [get_cells -of_objects $leaf] ref_name]]} continue
            set leaf_direction [get_property $leaf direction]
            if {($direction eq "in" && $leaf_direction eq "input") || ($direction eq "out" && $leaf_direction eq "output")} {
                lappend found $leaf
            }
        }
    }
    return [lsort -unique $found]
}

# Latest (max) or earliest (min) arrival at a pin, in seconds. The pin's own slack property crashes the
# timer on this design, so slacks are taken from path ends.
proc pin_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    if {$vertex in {"" NULL}} { return "" }
    set path [sta::vertex_worst_arrival_path $vertex $side]
    if {$path in {"" NULL}} { return "" }
    $path arrival
}

if {[catch {
    set corner $::env(FLAT_CORNER)
    set out $::env(FLAT_OUT)
    file mkdir $out
    sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]

    # Libraries of one corner
    set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set memories [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
    set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
    foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
        lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$memories.lib
    }
    foreach library $libraries {
        read_liberty $library
    }

    # Both netlists, the partition's linked into the top
    # No Liberty view of pdc_chan is read, so every placement links to the partition's own netlist.
    read_verilog $::env(FLAT_CHAN_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design pdc_top
    set placements {u_chan0 u_chan1 u_chan2 u_chan3}
    foreach instance $placements {
        set cell [get_cells $instance]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} { fail "$instance is not linked to the partition netlist" }
        set leaves($instance) [llength [get_cells $instance/*]]
        if {$leaves($instance) < 1000} { fail "$instance holds only $leaves($instance) cells" }
    }

    # Parasitics, the partition's once for each placement
    # Under the crosstalk bound each level has an extraction for late and one for early arrivals, read in
    # on-chip-variation mode, and the partition's can differ by placement ({instance} in its name).
    proc placed {path instance} { string map [list "{instance}" $instance] $path }
    # The timer keeps one set of parasitics a side only when the files of each side share a name and a
    # scene names both sets.
    set parasitic_sets {{}}
    if {[info exists ::env(FLAT_TOP_SPEF_EARLY)]} {
        set_operating_conditions -analysis_type on_chip_variation
        read_spef -name late -max $::env(FLAT_TOP_SPEF)
        read_spef -name early -min $::env(FLAT_TOP_SPEF_EARLY)
        foreach instance $placements {
            read_spef -name late -max -path $instance [placed $::env(FLAT_CHAN_SPEF) $instance]
            read_spef -name early -min -path $instance [placed $::env(FLAT_CHAN_SPEF_EARLY) $instance]
        }
        define_scene bound -liberty $libraries -spef_min early -spef_max late
        set parasitic_sets {late early}
    } else {
        read_spef $::env(FLAT_TOP_SPEF)
        foreach instance $placements {
            read_spef -path $instance $::env(FLAT_CHAN_SPEF)
        }
    }

    # Every driver with a load must be annotated. Drivers of unconnected pins (Q_N, the write ports' A_DOUT)
    # and of dangling nets have no net in the SPEF and are left out of the count.
    set unannotated 0
    set text ""
    foreach set $parasitic_sets {
        set option [expr {$set eq "" ? {} : [list -name $set]}]
        with_output_to_variable part [list report_parasitic_annotation -report_unannotated {*}$option]
        append text $part
    }
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet [string map {\\ {}} $name]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net]] > 1} {
            incr unannotated
            puts "unannotated driver with loads: $name"
        }
    }
    if {$unannotated} { fail "$unannotated drivers with loads have no parasitics" }

    # Constraints of the top, after the tree
    # The top's ports count from the mean clock arrival at its own registers, as in the top's sign-off, where
    # the partitions are blocks. Here the partitions' registers would pull that mean 0.2 ns early, so they are
    # taken out of it as soon as the constraints have sourced the sign-off helper.
    proc own_registers_only {args} {
        if {[info commands ::clock_arrival::latencies] eq "" || [info commands ::clock_arrival::every_latency] ne ""} return
        rename ::clock_arrival::latencies ::clock_arrival::every_latency
        proc ::clock_arrival::latencies {{skip {}}} {
            dict map {clock pins} [every_latency $skip] {
                dict filter $pins script {pin corners} { expr {![regexp {^u_chan[0-3]/} [sta::get_full_name $pin]]} }
            }
        }
    }
    set ::clock_tree_built 1
    trace add execution source leave own_registers_only
    read_sdc constraints/pdc_top_func.sdc
    trace remove execution source leave own_registers_only
    if {[info commands ::clock_arrival::every_latency] eq ""} { fail "the top's port reference was not limited to its own registers" }
    set_propagated_clock [all_clocks]
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    set period [expr {[get_property [get_clocks clk] period] * 1e-9}]

    # Budgets of each port group, as the partition's SDC sets them: each delay as a share of the period,
    # or the -min delay in ns
    set text [read [set channel [open constraints/pdc_chan.sdc]]]
    close $channel
    foreach line [split $text \n] {
        if {[regexp {^set (\w+) \[expr \{([0-9.]+) \* \$period\}\]} $line -> name value]} {
            set shares($name) $value
        } elseif {[regexp {^set_(?:in|out)put_delay \S+ -max \$(\w+) \[get_ports (\S+)\]$} $line -> name ports]} {
            set latest($ports) [expr {$shares($name) * $period}]
        } elseif {[regexp {^set_(?:in|out)put_delay \S+ -min ([0-9.]+) \[get_ports (\S+)\]$} $line -> value ports]} {
            set earliest($ports) [expr {$value * 1e-9}]
        } elseif {[regexp {^set_(?:in|out)put_delay \S+ -min \$(\w+) \[get_ports (\S+)\]$} $line -> name ports]} {
            set earliest($ports) [expr {$shares($name) * $period}]
        }
    }
    foreach pattern {in_* cfg_* out_* rst_n} {
        if {![info exists latest($pattern)] || ![info exists earliest($pattern)]} {
            fail "no budget found for $pattern in constraints/pdc_chan.sdc"
        }
        puts "budget $pattern: [ns $latest($pattern)] ns, earliest [ns $earliest($pattern)] ns"
    }
    set setup_uncertainty 0.23e-9
    set hold_uncertainty 0.05e-9

    # Mean clock arrival at each placement's registers and at the top's own, midway between early and late,
    # as the sign-off helper measures it for the port budgets
    set means {}
    dict for {clock pins} [::clock_arrival::every_latency] {
        if {$clock ne "clk"} continue
        dict for {pin corners} $pins {
            set name [get_full_name $pin]
            set level [expr {[regexp {^(u_chan[0-3])/} $name -> instance] ? $instance : "pdc_top"}]
            dict lappend means $level [lindex [dict values $corners] 0]
        }
    }
    foreach level [dict keys $means] {
        set values [dict get $means $level]
        set latency($level) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach instance [concat pdc_top $placements] {
        if {![info exists latency($instance)]} { fail "no clocked registers found in $instance" }
    }

    set side [dict get {slow max fast min} $corner]
    set check [dict get {max setup min hold} $side]
    set csv [open $out/${corner}_$check.csv w]
    puts $csv "corner,check,placement,group,paths,worst_slack_ns,budget_ns,top_margin_ns,partition_margin_ns,boundary_ns,clock_mean_ns,endpoint,startpoint"
    set report [open $out/${corner}_$check.rpt w]
    set details [open $out/${corner}_${check}_paths.csv w]
    puts $details "placement,group,port,slack_ns,boundary_ns,top_margin_ns,partition_margin_ns"

    # Port groups in each placement
    # A path's boundary time is its arrival at the first pin inside the partition (inputs) or at the last one
    # (outputs), referred to the mean clock arrival of that placement's registers, which is how the budgets count.
    # The wire across the edge is therefore the top's. top_margin is the budget less what the top used, and
    # partition_margin is the rest of the flat slack, the slack that the partition would see with its budget.
    set groups {in in_* cfg cfg_* out out_* rst_n rst_n}
    foreach instance $placements {
        foreach {group pattern} $groups {
            set pins [get_pins $instance/$pattern]
            if {![llength $pins]} { fail "$instance has no pins $pattern" }
            set direction [expr {$group eq "out" ? "out" : "in"}]
            if {$side eq "max"} {
                set budget $latest($pattern)
            } else {
                set budget $earliest($pattern)
            }
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
            if {![llength $ends]} { fail "no $check path through $instance/$pattern" }
            # Path ends last only until the next search, so the worst one is read out at once.
            set path_count [llength $ends]
            set worst [lindex [lsort -real -index 1 [lmap end $ends { list $end [$end slack] }]] 0 0]
            set worst_slack [$worst slack]
            set endpoint [get_full_name [[$worst path] pin]]
            set startpoint [get_full_name [sta::get_property $worst startpoint]]
            set top_margin ""
            set partition_margin ""
            set boundary ""
            foreach port $pins {
                set arrivals {}
                foreach leaf [inner_pins $port $instance $direction] {
                    set arrival [pin_arrival $leaf $side]
                    if {$arrival ne ""} { lappend arrivals $arrival }
                }
                set through [find_timing_paths -through $port -path_delay $side -group_path_count 1]
                if {![llength $arrivals] || ![llength $through]} continue
                set arrival [tcl::mathfunc::$side {*}$arrivals]
                set slack [tcl::mathfunc::min {*}[lmap end $through { $end slack }]]
                if {$direction eq "in"} {
                    set used [expr {$arrival - $latency($instance)}]
                    set margin [expr {$side eq "max" ? $budget - $used : $used - $budget}]
                } elseif {$side eq "max"} {
                    set used [expr {$period + $latency($instance) - $setup_uncertainty - $arrival - $slack}]
                    set margin [expr {$budget - $used}]
                } else {
                    set used [expr {$latency($instance) + $hold_uncertainty - $arrival + $slack}]
                    set margin [expr {$used - $budget}]
                }
                set inner [expr {$slack - $margin}]
                puts $details [join [list $instance $group [get_full_name $port] [ns $slack] [ns $used] [ns $margin] \
                    [ns $inner]] ,]
                if {$top_margin eq "" || $margin < $top_margin} {
                    set top_margin $margin
                    set boundary $used
                }
                if {$partition_margin eq "" || $inner < $partition_margin} { set partition_margin $inner }
            }
            if {$top_margin eq ""} { fail "no timed pin inside $instance behind $pattern" }
            puts $csv [join [list $corner $check $instance $group $path_count [ns $worst_slack] [ns $budget] \
                [ns $top_margin] [ns $partition_margin] [ns $boundary] [ns $latency($instance)] $endpoint $startpoint] ,]
            puts "$instance $group: $check [ns $worst_slack] ns over $path_count paths, top margin [ns $top_margin], partition margin [ns $partition_margin]"
            puts $report "### $instance $group ($pattern)"
            with_output_to_variable text [list report_checks -through $pins -path_delay $side \
                -format full_clock_expanded -digits 3]
            puts $report $text
        }
    }

    # Whole flat design
    set worst [lindex [lsort -real -index 1 [lmap end [find_timing_paths -path_delay $side -group_path_count 1] \
        { list $end [$end slack] }]] 0 0]
    set endpoint [get_full_name [[$worst path] pin]]
    set startpoint [get_full_name [sta::get_property $worst startpoint]]
    puts $csv [join [list $corner $check flat all "" [ns [$worst slack]] "" "" "" "" [ns $latency(pdc_top)] $endpoint $startpoint] ,]
    puts "flat $check at $corner: [ns [$worst slack]] ns ($startpoint to $endpoint)"
    puts "mean clock arrival: [join [lmap level [concat pdc_top $placements] { list $level [ns $latency($level)] }] {, }]"
    foreach name [array names ::clock_arrival::chosen] { puts "port reference pin for $name" }
    puts $report "### flat"
    with_output_to_variable text [list report_checks -path_delay $side -format full_clock_expanded -digits 3 \
        -group_path_count 3]
    puts $report $text
    close $report
    close $details
    close $csv
} message]} {
    puts stderr $::errorInfo
    fail $message
}
