source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $route_threads

# setup at the slow corner on extracted wires, the only corner loaded so that divided clocks keep their own latency
read_views $core_macros slow
read_checkpoint $build/route.odb $design
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.func.sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
set_dont_use $kit_dont_use
unset_case_analysis [get_ports scan_en]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules

set stream [open $reports/eco_timing.txt w]
puts $stream [format "before setup_wns_ns %.3f tns_ns %.3f" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# cells only change size or swap pins, so that the rows keep their places and few nets are routed again
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
detailed_placement

# every net on a cell that moved or changed is routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
filler_placement $route_fill_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
write_db $build/eco.odb

extract_parasitics -ext_model_file $kit_platform/IHP_rcx_patterns.rules
puts $stream [format "after setup_wns_ns %.3f tns_ns %.3f, %d nets routed again" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [dict size $touched]]
set markers [count_markers $reports/eco_drc.rpt]
puts $stream "violations $markers"
close $stream
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/eco_setup_paths.txt

stage_done eco $started
