# One net's extracted capacitance with shapes beside, above and below its longest Metal3 segment,
# added as fill or as ground wires. FILL_TEST_MODE is base, fill or ground.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ihp $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_lef $ihp/sg13g2_sram/lef/$sram.lef
}
read_def $::env(FILL_TEST_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $::env(FILL_TEST_SEGMENT) net_name x1 y1 x2 y2

# Metal3 strips 0.42 um from each edge of the 0.2 um wire, and 2 um strips on Metal2 and Metal4
set rects [list \
    Metal3 $x1 [expr {$y1 + 520}] $x2 [expr {$y1 + 1520}] \
    Metal3 $x1 [expr {$y1 - 1520}] $x2 [expr {$y1 - 520}] \
    Metal4 $x1 [expr {$y1 - 1000}] $x2 [expr {$y1 + 1000}] \
    Metal2 $x1 [expr {$y1 - 1000}] $x2 [expr {$y1 + 1000}]]

set mode $::env(FILL_TEST_MODE)
if {$mode eq "fill"} {
    foreach {layer a b c d} $rects {
        odb::dbFill_create $block 0 0 [$tech findLayer $layer] $a $b $c $d
    }
    puts "fill shapes in the database: [llength [$block getFills]]"
} elseif {$mode eq "ground"} {
    set ground [$block findNet VSS]
    set swire [odb::dbSWire_create $ground ROUTED]
    foreach {layer a b c d} $rects {
        odb::dbSBox_create $swire [$tech findLayer $layer] $a $b $c $d STRIPE
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(FILL_TEST_SPEF)
