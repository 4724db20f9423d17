# Final database of ECO 2: the spliced DEF read back, checked and written as database and netlist

source flow/common.tcl
set work $::env(ECO_WORK)
set out $::env(ECO_OUT)
read_physical_views
read_def $work/final.def
read_timing_views

check_placement
detailed_route -check_only -output_drc $out/final_drc.rpt
check_antennas -report_file $out/final_antenna.rpt

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
