# Scan flops in place of the plain ones

source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops of the reset synchronizers, the two-flop synchronizers and the reset copies stay plain and off
# the chains. In shift a 0 passing through them would clear every register behind them.
set unscanned {}
foreach modinst [$block getModInsts] {
    if {[regexp {^pdc_(reset_(sync|ctrl)|sync_2ff)} [[$modinst getMaster] getName]]} {
        lappend unscanned [$modinst getHierarchicalName]/
    }
}
proc unscanned {name} {
    foreach prefix $::unscanned {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Swap
# The scan flop takes the plain flop's name, place and nets, its scan enable goes to scan_en and its
# scan input stays open until the chains are stitched after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
    set name [$inst getName]
    if {[unscanned $name]} {
        lappend kept $name
        continue
    }
    set flop [odb::dbInst_create $block $scan_master ${name}__scan 0 [$inst getModule]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $flop rename $name
    incr swapped
}
puts "scan flops: $swapped, left plain: [llength $kept] ([join $kept {, }])"

save_stage scan_swap
