source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/rebuffer_chains.tcl
set started [clock seconds]
set_thread_count $flow_threads

read_views $core_macros {slow fast}
read_checkpoint $build/place.odb $design
read_constraints constraints/mlfr_core.func.sdc
source $kit_platform/setRC.tcl

# the tree runs on Metal4 and Metal5, whose resistance is a quarter of the platform's mean, so buffers can stand
# farther apart and the insertion from the corner pin stays short
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $kit_dont_use

# test_mode is static, so from here it holds its functional value and its paths into the resets are not repaired.
# scan_en stays free, so that shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

repair_clock_inverters
source flow/mlfr_core/clock_tree.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# the tree builder's latency balancing pads the egress gate's clock input by about half a clk period more than its
# branch needs, so the delay chain in front of the gate is cut back until the divided domain's mean arrival meets
# that of the core flops
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set egress_sinks {}
set core_sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk_egress" in $clocks} {
        lappend egress_sinks $pin
    } elseif {"clk_core" in $clocks} {
        lappend core_sinks $pin
    }
}
set chain {}
set net [get_nets -of_objects [get_pins u_clocks.u_egress_gate.u_cell/CLK]]
while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set cell [get_cells -of_objects $driver]
    if {![string match delaybuf_* [get_name $cell]]} break
    lappend chain [get_name $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}
set excess [expr {[mean_arrival $egress_sinks] - [mean_arrival $core_sinks]}]

set stream [open $reports/cts_egress_trim.txt w]
puts $stream [format "delay buffers before the egress gate %d, divided domain %.3f ns after the core flops" \
    [llength $chain] $excess]
set removed 0
while {[llength $chain] && $excess > 0.5 * $cts_trim_step} {
    set count [expr {min([llength $chain], max(1, int($excess / $cts_trim_step)))}]
    set names [lrange $chain 0 [expr {$count - 1}]]
    set chain [lrange $chain $count end]
    remove_buffers {*}$names
    incr removed $count
    estimate_parasitics -placement
    set excess [expr {[mean_arrival $egress_sinks] - [mean_arrival $core_sinks]}]
}
puts $stream [format "removed %d, divided domain now %.3f ns after the core flops" $removed $excess]
close $stream
detailed_placement

# from here on the constraints see the built tree, and port budgets count from its mean arrival
read_constraints constraints/mlfr_core.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
write_db $build/cts_tree.odb
report_clock_skew -digits 3 > $reports/cts_tree_skew.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup first (rebuffer chains removed and repaired again without buffering), then hold at both corners with a
# small margin, then setup again where hold cells cost it
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
if {[remove_rebuffer_chains $reports/cts_rebuffer_chains.txt]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
}
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
detailed_placement

if {[catch {check_placement -verbose -report_file_name $reports/cts_check.txt} message]} {
    flow_fail "clock tree: cells are not legal ($message), see $reports/cts_check.txt"
}
global_connect
check_supplies {VDD VSS} $reports/cts_supplies.txt

write_db $build/cts.odb

# timing at both corners with the tree propagated, placement parasitics
estimate_parasitics -placement
report_corner_slack $reports/cts_timing.txt {slow fast}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 3 > $reports/cts_hold_paths.txt
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
sta::with_output_to_variable area {
    report_design_area
}
set stream [open $reports/cts_area.txt w]
puts $stream $area
puts $stream "hold buffers [llength [get_cells -quiet hold*]]"
close $stream

stage_done cts $started
