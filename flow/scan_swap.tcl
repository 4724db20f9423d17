# Scan flops in place of the plain ones

source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_master_q [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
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
# scan input stays open until the chains are stitched after global placement. Every scan flop is
# sg13g2_sdfrbpq_1, the flop without the inverted output. At the typical corner it takes less than
# half the internal energy of sg13g2_sdfrbp_1 for each change of Q (0.021 against 0.046 pJ at the
# second load of the table), the same on the clock pin, and 8 % less area; flops took the larger share
# of logic power in release 2.2 (23.0 of 41.4 mW in the partition on the workload, 39.8 of 66.4 mW at
# the top). Where synthesis used Q_N, an inverter on Q (FLOP_qn) drives the Q_N net. In the partition
# this took the flops from 22.4 to 16.4 mW, and the inverters added 0.3 mW.
set swapped 0
set q_only 0
set inverters 0
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} continue
    set name [$inst getName]
    if {[unscanned $name]} {
        lappend kept $name
        continue
    }
    set master $scan_master_q
    set inverted [[$inst findITerm Q_N] getNet]
    if {$inverted eq "NULL"} {
        incr q_only
    } else {
        [$inst findITerm Q_N] disconnect
        if {[[$inst findITerm Q] getNet] eq "NULL"} {
            set qnet [odb::dbNet_create $block ${name}_q]
            [$inst findITerm Q] connect $qnet
        }
        set inv [odb::dbInst_create $block $inverter ${name}_qn [$inst getModule]]
        [$inv findITerm A] connect [[$inst findITerm Q] getNet]
        [$inv findITerm Y] connect $inverted
        incr inverters
    }
    set flop [odb::dbInst_create $block $master ${name}__scan 0 [$inst getModule]]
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
puts "scan flops: $swapped, $q_only of them without Q_N, $inverters with an inverter for Q_N, left plain: [llength $kept] ([join $kept {, }])"

save_stage scan_swap
