source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $flow_threads

read_views $core_macros {slow fast}
read_checkpoint $build/cts.odb $design
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.func.sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]

# Metal2 carries the cells' pins and Metal3 the pin escapes, so both keep more room for the detailed router
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt} message]} {
    write_db $build/grt_failed.odb
    flow_fail "global route: $message, see $reports/grt_congestion.rpt"
}

# repair on global-route parasitics; cells that move are routed again
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental

# diodes where a net's wires reach its gates before its driver
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
check_placement -verbose -report_file_name $reports/grt_check.txt
global_connect

# filler before detailed routing, so that the router sees the rows closed
filler_placement $route_fill_cells
global_connect
check_supplies {VDD VSS} $reports/grt_supplies.txt

write_guides $build/grt.guide
write_db $build/grt.odb

estimate_parasitics -global_routing
set stream [open $reports/grt_timing.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $stream [format "%s setup_wns_ns %.3f tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 3 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
check_antennas -report_file $reports/grt_antennas.txt
set stream [open $reports/grt_timing.txt]
puts [read $stream]
close $stream

stage_done grt $started
