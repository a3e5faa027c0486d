source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/settings_eco.tcl
set started [clock seconds]
set_thread_count $eco_route_threads

# one detailed route of a clock ECO round: the nets that the round's edits and repair sessions changed are routed,
# and every other clock net keeps its wire. The trunk is held by route_changed as in release 1.0's rounds; the leaf
# nets that the round did not edit are held here as well, so that the skew of the untouched taps stays as measured.
set round $::env(ECO1_ROUND)
read_views $core_macros slow
read_checkpoint $build/${round}_hold.odb $design
set_routing_layers -signal $place_routing_layers
set block [ord::get_db_block]

set list [open $build/${round}_hold.nets]
set changed [lsort -unique [lsearch -all -inline -not [split [read $list] "\n"] ""]]
close $list

source flow/mlfr_core/route_changed.tcl

# leaf nets without a change of their own
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $changed} continue
    lappend leaves [$net getName]
}
set held {}
foreach net_name [lsort $leaves] {
    set net [$block findNet $net_name]
    dict set held $net_name [wire_stream [$net getWire]]
    set_wire_type $net FIXED
}
puts "$round: [dict size $held] leaf clock nets held"

filler_placement $route_fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/${round}_check.txt} message]} {
    flow_fail "$round: cells are not legal ($message), see $reports/${round}_check.txt"
}

set route_arguments [list -output_drc $reports/${round}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
route_changed $route_arguments $reports/${round}_route.log
antenna_rounds $route_antenna_rounds $round $route_arguments

# held leaves back to routed wires, each unchanged
set moved {}
dict for {net_name stream} $held {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend moved $net_name
        continue
    }
    set_wire_type $net ROUTED
    if {[wire_stream [$net getWire]] ne $stream} {
        lappend moved $net_name
    }
}
if {[llength $moved]} {
    flow_fail "$round: [llength $moved] held leaf clock nets changed in the route ([lrange $moved 0 9])"
}

write_db $build/$round.odb

set markers [count_markers $reports/${round}_drc.rpt]
set open_nets [count_open_nets $block]
set stream [open $reports/${round}_result.txt w]
puts $stream "nets routed again [llength $changed]"
puts $stream "leaf clock nets held [dict size $held]"
puts $stream "violations $markers"
puts $stream "unrouted_nets $open_nets"
close $stream
puts "$round: [llength $changed] nets routed again, [dict size $held] leaf clock nets held, $markers violations, $open_nets unrouted nets"

stage_done $round $started
