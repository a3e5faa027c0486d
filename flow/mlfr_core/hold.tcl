source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $flow_threads

# one corner and one mode a session. With the slow corner loaded beside the fast one, the divided and forwarded
# egress clocks carry the slow latency up to their gate at the fast corner too, and the egress outputs then read
# 1.8 ns short of hold where a session of the fast corner alone, as sign-off times it, finds 0.2 ns. Both modes
# as scenes of one session time the input ports wrongly, since the SDC's port budgets are read before any scene.
set role $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
read_views $core_macros $role
read_checkpoint $build/$::env(HOLD_INPUT) $design
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.$mode.sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $kit_dont_use

# scan_en stays free in the functional mode, so that its scan paths are repaired too
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

set stream [open $reports/hold_${role}_$mode.txt w]
puts $stream [format "before hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin [dict get $hold_margins $role] -max_buffer_percent $cts_hold_buffer_percent
detailed_placement
if {[catch {check_placement -verbose -report_file_name $reports/hold_check.txt} message]} {
    flow_fail "hold: cells are not legal ($message), see $reports/hold_check.txt"
}
global_connect
write_db $build/$::env(HOLD_OUTPUT)

estimate_parasitics -placement
puts $stream [format "after hold_wns_ns %.3f hold_tns_ns %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $stream "hold buffers [llength [get_cells -quiet hold*]]"
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $reports/hold_${role}_$mode.txt
close $stream
stage_done "hold $role $mode" $started
