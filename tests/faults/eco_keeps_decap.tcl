# The ECO stage's fill removal keeps every LOCKED decap of a routed level (exit 0). With
# FILL_REMOVAL=unlocked the fault is planted: the decap left PLACED, as a flow that forgot the lock
# would leave it, and the stock remove_fillers, which then takes it with the fill; the check fails
# (exit 1).
# Usage: LEVEL=pdc_chan|pdc_top [FILL_REMOVAL=stock], run by the layout program on build/LEVEL/final.odb
# (tests/faults/eco_keeps_decap.sh runs both).

source flow/common.tcl
source flow/decap.tcl

proc census {block} {
    set decap 0
    set fill 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_decap_* $name]} {
            incr decap
        } elseif {[string match sg13g2_fill_* $name]} {
            incr fill
        }
    }
    return [list $decap $fill]
}

proc kept {label decap_start} {
    lassign [census [ord::get_db_block]] decap fill
    set ok [expr {$decap == $decap_start && $fill == 0}]
    puts [format "%s %s: %d of %d decap kept, %d fill left" [expr {$ok ? "PASS" : "FAIL"}] $label $decap $decap_start $fill]
    return $ok
}

read_db $build/final.odb
lassign [census [ord::get_db_block]] decap_start fill_start
if {$decap_start == 0 || $fill_start == 0} {
    puts "FAIL $level: $decap_start decap and $fill_start fill cells in $build/final.odb"
    exit 1
}
if {[info exists ::env(FILL_REMOVAL)] && $::env(FILL_REMOVAL) eq "unlocked"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    remove_fillers
    set label "remove_fillers on $level with the decap unlocked (the fault)"
} else {
    remove_plain_fill [ord::get_db_block]
    set label "remove_plain_fill on $level"
}
exit [expr {[kept $label $decap_start] ? 0 : 1}]
