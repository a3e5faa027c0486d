source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/settings_eco.tcl
set started [clock seconds]
set_thread_count $eco_route_threads

# one detailed routing pass serves all repair sessions. The router took 42 minutes at four threads for four
# iterations on r08's routed block, however small the change, so the sessions only legalise their cells, route
# the changed nets globally and list them.
# a round names its files by its prefix: eco (from route.odb), eco2 (from eco.odb) and so on, and the router's
# report of the database it started from (ECO_PREVIOUS) gives the nets with violations
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "eco"}]
if {$round eq "eco"} {
    set previous_drc drt_drc.rpt
} elseif {[info exists ::env(ECO_PREVIOUS)]} {
    set previous_drc $::env(ECO_PREVIOUS)_drc.rpt
} else {
    flow_fail "$round: ECO_PREVIOUS names no database that the round starts from"
}
read_views $core_macros slow
read_checkpoint $build/${round}_hold.odb $design
set_routing_layers -signal $place_routing_layers
set block [ord::get_db_block]

set list [open $build/${round}_hold.nets]
set changed [lsearch -all -inline -not [split [read $list] "\n"] ""]
close $list

source flow/mlfr_core/route_changed.tcl

# nets that the detailed router left with violations lose their wires and are routed again from their guides
# (r22: one write-data net of u_data_2 shorted to the SRAM's Metal4 supply pins through two antenna rounds)
set violating [expr {[file exists $reports/$previous_drc] ? [violating_nets $reports/$previous_drc] : {}}]
foreach net_name [unroute_nets $violating] {
    puts "$round: $net_name had router violations and is routed again"
}

# filler before routing, so that the router sees the rows closed, as at global route
filler_placement $route_fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/${round}_check.txt} message]} {
    flow_fail "$round: cells are not legal ($message), see $reports/${round}_check.txt"
}

set route_arguments [list -output_drc $reports/${round}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
route_changed $route_arguments $reports/${round}_route.log

# the pass routes the changed nets only, so a short between a changed net and an unchanged neighbour that a moved
# or new cell's pin now crowds can outlast every iteration: in r33 the first round's pass ended its iterations at
# 367 violations, 327 of them Metal2 shorts of that kind spread over the block, unchanged over 17 iterations.
# Every net that the pass left with violations, on both sides, loses its wires and is routed once more from its
# guides, as the next round's start does with the nets of the report it starts from.
set pass_markers [count_markers $reports/${round}_drc.rpt]
if {$pass_markers > 0} {
    set again [unroute_nets [violating_nets $reports/${round}_drc.rpt]]
    puts "$round: $pass_markers violations after the pass, [llength $again] nets routed again"
    route_changed $route_arguments $reports/${round}_route_again.log
}

antenna_rounds $route_antenna_rounds $round $route_arguments

write_db $build/$round.odb

set markers [count_markers $reports/${round}_drc.rpt]
set open_nets [count_open_nets $block]
set stream [open $reports/${round}_result.txt w]
puts $stream "nets routed again [llength $changed]"
puts $stream "violations $markers"
puts $stream "unrouted_nets $open_nets"
close $stream
puts "$round: [llength $changed] nets routed again, $markers violations, $open_nets unrouted nets"

stage_done $round $started
