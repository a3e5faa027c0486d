source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/settings_eco.tcl
set started [clock seconds]
set_thread_count $eco_route_threads

# the routed ECO's last violations, where a net reaches an SRAM pin across the SRAM. In r22 the detailed router
# took a write-data net of u_data_2 from a repair buffer right of the SRAM over the SRAM on Metal5 and down
# to the pin on the SRAM's top edge through a Metal4 jog, which landed on the SRAM's Metal4 supply pins (three
# shorts), in every iteration of the routed ECO and of its antenna rounds. Here each SRAM pin of a net that the
# ECO's router left with violations gets a buffer of its own, placed outside the SRAM in front of the pin, so
# that the pin's net is a short stub and the long net ends beside the SRAM; both nets are routed afresh.
# On r22's first eco.odb both attempts stopped at the end of the detailed route (DRT-0206, checkConnectivity) on
# trunk nets that the ECO's route had left open. On the ECO database of a trial with the trunk held (route_changed
# in route_changed.tcl) the stage gave net58117's pin one buffer and routed with 0 violations and no unrouted
# net, in 2171 s with its antenna round.
read_views $core_macros slow
read_checkpoint $build/eco.odb $design
# the clock layers as in the ECO's sessions, for the incremental global route
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/mlfr_core/route_changed.tcl
set report $reports/eco_drc.rpt
if {![file exists $report]} {
    flow_fail "eco pins: no $report from the routed ECO"
}
set violating [violating_nets $report]

remove_fillers
global_route -start_incremental -allow_congestion
set added 0
set touched {}
set buffers {}
foreach net_name $violating {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        flow_fail "eco pins: net $net_name of $report is not in the database"
    }
    lappend touched $net_name
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || [$iterm isOutputSignal]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set name eco_pin_$added
        insert_buffer -buffer_cell $eco_pin_buffer -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
        # in front of the pin, outside the SRAM's edge nearest to it; legalisation takes it out of the halo
        set pin_box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set gap [expr {round($eco_pin_offset * $dbu)}]
        set edges [list \
            [list [expr {abs($y - [$macro_box yMax])}] $x [expr {[$macro_box yMax] + $gap}]] \
            [list [expr {abs($y - [$macro_box yMin])}] $x [expr {[$macro_box yMin] - $gap}]] \
            [list [expr {abs($x - [$macro_box xMax])}] [expr {[$macro_box xMax] + $gap}] $y] \
            [list [expr {abs($x - [$macro_box xMin])}] [expr {[$macro_box xMin] - $gap}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance px py
        # insert_buffer may number the names it is given, so the buffer is found as the pin's new driver
        set stub [$iterm getNet]
        set driver [expr {$stub eq "NULL" || $stub eq $net ? "NULL" : [$stub getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
            flow_fail "eco pins: no buffer in front of $pin after insert_buffer"
        }
        set buffer [$driver getInst]
        $buffer setLocation $px $py
        $buffer setPlacementStatus PLACED
        lappend touched [$stub getName]
        lappend buffers [$buffer getName]
        puts "eco pins: $pin of $net_name gets $name at [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] um"
        incr added
    }
}
if {!$added} {
    flow_fail "eco pins: none of the nets with violations ([join $violating {, }]) reaches an SRAM pin"
}

# only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $buffers} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file_name $reports/eco_pins_placement.txt} message]} {
    flow_fail "eco pins: cells are not legal ($message), see $reports/eco_pins_placement.txt"
}
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
filler_placement $route_fill_cells
global_connect

set route_arguments [list -output_drc $reports/eco_pins_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
route_changed $route_arguments $reports/eco_pins_route.log
antenna_rounds $eco_pin_antenna_rounds eco_pins $route_arguments

write_db $build/eco_pins.odb

set markers [count_markers $reports/eco_pins_drc.rpt]
set open_nets [count_open_nets $block]
set stream [open $reports/eco_pins_result.txt w]
puts $stream "nets with violations [llength $violating], pin buffers $added"
puts $stream "violations $markers"
puts $stream "unrouted_nets $open_nets"
close $stream
puts "eco pins: $added pin buffers, $markers violations, $open_nets unrouted nets"

stage_done "eco pins" $started
