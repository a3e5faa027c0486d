set platform $::env(CHIP_PLATFORM)
set build $::env(CHIP_BUILD)

read_db $build/4_route.odb

# checks on the finished top
check_placement -verbose -report_file_name $build/reports/final_placement.rpt
set antenna_nets [check_antennas -report_file $build/reports/final_antennas.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 60 "$antenna_nets nets break the antenna rules, see $build/reports/final_antennas.rpt"
}
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/final_grid_$net.rpt
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# one extraction with the platform's rules, as sign-off extracts each corner afresh
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/final.spef
