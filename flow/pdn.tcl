# Power grid

source flow/common.tcl
load_stage scan_swap

# Supply nets
# The memories take VDD on their periphery (VDD!) and array (VDDARRAY!) pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps over the rows
# Metal5 runs parallel to the Metal1 rails, so a strap over a rail of the other net closes that rail's
# vias up to TopMetal1 (PDN-0110). Each strap therefore lies on a rail of its own net: VSS rails sit at
# the core's lower edge and every 7.56 um above it, VDD rails 3.78 um higher. With a pitch of an odd
# number of rail pairs, VDD lands on a rail 3.78 um (or whole rail pairs more) above the core's edge
# and VSS half a pitch higher, again on a VSS rail. The straps form a grid of their own, joined at TopMetal1 only: the grid builder wants
# every rail of a grid joined to its next layer up (PDN-0179 before), and vias all along a rail would
# wall off Metal2 to Metal4 across the row. The partition takes seven rail pairs (52.92 um), the top
# thirteen (98.28 um), because its band under the memories is short of horizontal tracks. At the top
# the first VDD strap moves up by three rail pairs, which keeps every strap out of the mouth of the
# north channel, where the grid builder's own TopMetal1 repair put vias over the strap's (a cut short).
proc rail_straps {pitch offset} {
    define_pdn_grid -name straps -voltage_domains CORE
    add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch $pitch -offset $offset -starts_with POWER
    add_pdn_stripe -grid straps -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0
    add_pdn_connect -grid straps -layers {Metal5 TopMetal1}
}

if {$level eq "pdc_chan"} {

    # Partition grid, with its TopMetal1 straps as the supply pins that the top joins from TopMetal2
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    rail_straps 52.92 3.78
} else {

    # Top grid
    # The ring fills the 40 um core offset. TopMetal2 runs over the whole die, and its lines stay 5 um
    # or more apart wherever one is wider than 5 um and they run side by side for over 50 um.
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
    add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 -core_offsets 6.0
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
    add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 25.0 -extend_to_core_ring
    add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 50.0 -extend_to_core_ring
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
    rail_straps 98.28 26.46

    # Partitions, joined from TopMetal2 to their TopMetal1 supply pins
    define_pdn_grid -macro -name partitions -cells {^pdc_chan$} -grid_over_boundary
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

# Memories
# Their supply pins run upright on Metal4, VDD! near the pin edge and VDDARRAY! over the rest. Metal5
# straps every 20 um cross each pin at least once and join the grid above.
define_pdn_grid -macro -name memories -cells {^RM_IHPSG13_} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
