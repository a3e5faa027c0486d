source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
set started [clock seconds]
set_thread_count $flow_threads

read_views $core_macros {slow fast}
read_checkpoint $build/pdn.odb $design
read_constraints constraints/mlfr_core.func.sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal $place_routing_layers
set_dont_use $kit_dont_use

# scan enable and test mode stay free in the flow, so that their nets are buffered and shift paths repaired.
# sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {test_mode scan_en}]

check_macros $reports/gpl_macros.txt

# one tie cell beside each tied pin; after the grid, because a tie cell placed off the rows breaks its check
foreach tie [list $kit_tie_low $kit_tie_high] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# a buffer at every port, so that the pads see one cell and the core's wires start inside
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
source flow/mlfr_core/stitch.tcl
global_connect
check_supplies {VDD VSS} $reports/gpl_supplies.txt 0

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $build/gpl.odb
stage_done gpl $started
