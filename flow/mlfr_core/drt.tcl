source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $route_threads

read_views $core_macros slow
read_checkpoint $build/grt.odb $design
read_guides $build/grt.guide
set_routing_layers -signal $place_routing_layers

set route_arguments [list -output_drc $reports/drt_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments

write_db $build/route_main.odb

# a diode round reroutes only the nets it touches. The rows were filled before routing, so the fill comes out
# while the diodes are placed and goes back in after.
for {set round 0} {$round < $route_antenna_rounds} {incr round} {
    if {![check_antennas -report_file $reports/drt_antennas_$round.txt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $route_fill_cells
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports/drt_antennas.txt

write_db $build/route.odb

set markers [count_markers $reports/drt_drc.rpt]
# violations left here are judged by sign-off's deck, and an ECO stage works on this database
set stream [open $reports/drt_result.txt w]
puts $stream "violations $markers"
set open_nets [count_open_nets [ord::get_db_block]]
puts $stream "unrouted_nets $open_nets"
close $stream
puts "drt: $markers violations, $open_nets unrouted nets"

stage_done drt $started
