# Scan chains by location, after global placement

source flow/common.tcl
load_stage global

set block [ord::get_db_block]

# Chains per clock domain, on the scan ports that the interface gives them
if {$level eq "pdc_chan"} {
    set chains {clk {0 1 2 3}}
} else {
    set chains {clk {16 17 18 19 20 21 22} axi_clk {23}}
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Scan flops of each domain, in whatever size the placer's repair gave them
# Spare cells are found by name and left alone, since their flops are tied and belong to no clock.
set spares 0
set spare_flops 0
foreach inst [$block getInsts] {
    set scan_flop [regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]
    if {[string match spare_* [$inst getName]]} {
        incr spares
        incr spare_flops $scan_flop
        continue
    }
    if {!$scan_flop} continue
    lappend flops([clock_port [$inst findITerm CLK]]) $inst
}
puts "spare cells left off the chains: [expr {$spares ? "$spares, $spare_flops of them scan flops" : "none"}]"
foreach domain [array names flops] {
    if {![dict exists $chains $domain]} {
        error "[llength $flops($domain)] scan flops on clock '$domain', which has no chain"
    }
}

# Order
# The flops are taken in 40 um bands from south to north, west to east and back in turn, and the run is
# cut into chains of equal length, so that each chain covers a compact area.
set band [expr {40 * [$block getDbUnitsPerMicron]}]
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Stitch
# The last flop of a chain takes over the port buffer that the RTL's tie held.
dict for {domain ports} $chains {
    set order [serpentine $flops($domain)]
    set count [llength $ports]
    set total [llength $order]
    set index 0
    foreach port $ports {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set previous [[$block findBTerm "scan_in\[$port\]"] getNet]

        # A scan input that the RTL left open got no port buffer at placement, so it gets one here, kept
        # from the repairs, which would see no use in it.
        if {[llength [$previous getITerms]] == 0} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_in_${port}_buffer]
            set box [[$block findBTerm "scan_in\[$port\]"] getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $previous
            set previous [odb::dbNet_create $block scan_in_${port}_buffered]
            [$buffer findITerm X] connect $previous
            $buffer setDoNotTouch 1
        }
        foreach flop [lrange $order $first $last] {
            [$flop findITerm SCD] connect $previous
            set q [$flop findITerm Q]
            if {[$q getNet] eq "NULL"} {
                $q connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set previous [$q getNet]
        }
        set output [[$block findBTerm "scan_out\[$port\]"] getNet]
        set buffer [driver_of $output]
        set input [[$buffer getInst] findITerm A]
        if {$input ne "NULL"} {
            $input disconnect
            $input connect $previous
        } else {
            $buffer disconnect
            [$block findBTerm "scan_out\[$port\]"] connect $previous
        }
        puts "chain $port on $domain: [expr {$last - $first + 1}] flops"
        incr index
    }
}

# Ties left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

save_stage stitched
