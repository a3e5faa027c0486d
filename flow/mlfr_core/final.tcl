source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $flow_threads

read_views $core_macros slow
read_checkpoint $build/$::env(CORE_ROUTED) $design

# metal fill to the kit's density rules, outside the cells' own shapes
density_fill -rules $kit_platform/fill.json
global_connect
check_supplies {VDD VSS} $reports/final_supplies.txt

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# one extraction with the platform's rules; sign-off extracts each corner afresh
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
write_spef $build/final.spef

stage_done final $started
