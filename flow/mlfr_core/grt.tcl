source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
set started [clock seconds]
set_thread_count $flow_threads

read_views $core_macros {slow fast}
read_checkpoint $build/hold.odb $design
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
file delete -force $reports/grt_congestion.rpt
global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $reports/grt_congestion.rpt \
    -allow_congestion -verbose

# the detailed router cannot follow a global route through an SRAM. Its Metal4 is covered edge to edge by the
# VDD!, VDDARRAY! and VSS! pins and the obstructions between them, and the grid's Metal5 straps cross it every
# 7.5 um, so a net there changes rows only by landing Metal4 on a supply pin. Overflow inside the macros'
# outlines is therefore limited as well as overflow outside them.
set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set inside 0
set outside 0
if {[file exists $reports/grt_congestion.rpt]} {
    set text [exec cat $reports/grt_congestion.rpt]
    foreach {match overflow x0 y0 x1 y1} [regexp -all -inline {overflow:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set over 0
        set x [expr {($x0 + $x1) / 2.0 * $scale}]
        set y [expr {($y0 + $y1) / 2.0 * $scale}]
        foreach box $macros {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set over 1
                break
            }
        }
        incr [expr {$over ? "inside" : "outside"}] $overflow
    }
    if {[regexp -all {violation type} $text] != [llength [regexp -all -inline {overflow:\d+\s*bbox} $text]]} {
        flow_fail "global route: $reports/grt_congestion.rpt has entries this stage cannot read"
    }
}
set stream [open $reports/grt_overflow.txt w]
puts $stream "overflow inside macros $inside"
puts $stream "overflow outside macros $outside"
close $stream
puts "grt: overflow $inside inside macros, $outside outside"
if {$outside > $grt_overflow_outside || $inside > $grt_overflow_inside} {
    write_db $build/grt_failed.odb
    flow_fail "global route: overflow $inside inside the macros and $outside outside, see $reports/grt_congestion.rpt"
}

# the taps are balanced again on global-route parasitics, which the routed tree follows more closely than the
# placement estimate: in r21 taps balanced at the clock tree stage came out up to 0.5 ns late once routed
estimate_parasitics -global_routing
set balance_report $reports/grt_tap_balance.txt
proc balance_edit_begin {} {
    global_route -start_incremental -allow_congestion
}
proc balance_edit_end {} {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}
source flow/mlfr_core/clock_balance.tcl
report_clock_skew -digits 3 > $reports/grt_skew.txt
# the trims' edits leave nets marked for new parasitics, which only a placement estimate clears, and the resizer
# then stops with EST-0104 (inconsistent parasitics state); the global-route estimate follows it again
estimate_parasitics -placement

# repair on global-route parasitics. Nets that cross the data column or leave the channels are detoured
# round the SRAMs, and the placement estimate left single gates driving them (up to 0.2 pF and 5 ns of slew).
# The resizer reroutes each net it changes, and one incremental pass follows the legalised cells. The setup
# repair does not buffer: its buffering strung chains of rebuffer cells (144 of 293 in record r30), and
# remove_buffers on global routes crashed the router (signal 11 in GlobalRouter::removeNet).
estimate_parasitics -global_routing
report_corner_slack $reports/grt_unrepaired.txt {slow fast}
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_incremental.rpt

# diodes where the global routes break the antenna ratio; each round reroutes the nets it touched
repair_antennas sg13g2_antennanp -iterations $grt_antenna_iterations -ratio_margin $grt_antenna_margin -allow_congestion
global_connect

if {[catch {check_placement -verbose -report_file_name $reports/grt_check.txt} message]} {
    flow_fail "global route: cells are not legal ($message), see $reports/grt_check.txt"
}

# filler before detailed routing, so that the router sees the rows closed
filler_placement $route_fill_cells
global_connect
check_supplies {VDD VSS} $reports/grt_supplies.txt

write_guides $build/grt.guide
write_db $build/grt.odb

estimate_parasitics -global_routing
report_corner_slack $reports/grt_timing.txt {slow fast}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 3 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
check_antennas -report_file $reports/grt_antennas.txt

stage_done grt $started
