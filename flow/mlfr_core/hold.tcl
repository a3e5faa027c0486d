source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $flow_threads

# with the slow corner loaded beside the fast one, the divided and forwarded egress clocks carry the slow latency
# up to their gate at the fast corner too, and the egress outputs then read 1.8 ns short of hold where a session of
# the fast corner alone, as sign-off times it, finds 0.2 ns. Hold is therefore repaired here with the fast corner only.
read_views $core_macros fast
read_checkpoint $build/cts.odb $design
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.func.sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_fast_margin -max_buffer_percent $cts_hold_buffer_percent
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/hold_check.txt} message]} {
    flow_fail "hold: cells are not legal ($message), see $reports/hold_check.txt"
}
global_connect
write_db $build/hold.odb

estimate_parasitics -placement
set stream [open $reports/hold_timing.txt w]
puts $stream [format "fast hold_wns_ns %.3f hold_tns_ns %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $stream
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $reports/hold_timing.txt
stage_done hold $started
