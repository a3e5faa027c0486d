source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
set_thread_count 2

foreach name {BUDGET_ODB BUDGET_CORNER BUDGET_MODE BUDGET_MOVES BUDGET_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "clock budget: $name is not set"
    }
}
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set spef [expr {[info exists ::env(BUDGET_SPEF)] ? $::env(BUDGET_SPEF) : ""}]
foreach file [list $::env(BUDGET_ODB) $::env(BUDGET_MOVES) {*}$spef] {
    if {![file readable $file]} {
        flow_fail "clock budget $corner $mode: no file $file"
    }
}

# moves: a clock pin and the change of its arrival in ns at this corner, later positive
set moves {}
set stream [open $::env(BUDGET_MOVES)]
set number 0
foreach line [split [read $stream] "\n"] {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line match pin delta] || ![string is double -strict $delta]} {
        flow_fail "clock budget: line $number of $::env(BUDGET_MOVES) does not parse: $line"
    }
    dict set moves $pin $delta
}
close $stream
if {![dict size $moves]} {
    flow_fail "clock budget: no move in $::env(BUDGET_MOVES)"
}

read_views $core_macros [list $corner]
read_checkpoint $::env(BUDGET_ODB) $design
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.$mode.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $kit_platform/setRC.tcl
    estimate_parasitics -placement
}

# worst slack after the move over the paths that end at a cell's data pins or start at its clock pin. Each path's
# slack changes by the move of its capturing register less that of its launching register, so a path between two
# sinks that move together keeps its slack.
proc instance_delta {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    return [expr {[dict exists $::instance_moves $name] ? [dict get $::instance_moves $name] : 0.0}]
}

proc worst_after {paths kind} {
    set worst ""
    set before ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        set launch [instance_delta [get_property $path startpoint]]
        set capture [instance_delta [get_property $path endpoint]]
        set after [expr {$kind eq "max" ? $slack + $capture - $launch : $slack - $capture + $launch}]
        if {$worst eq "" || $after < $worst} { set worst $after }
        if {$before eq "" || $slack < $before} { set before $slack }
    }
    return [list $before $worst]
}

proc format_slack {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

set instance_moves {}
dict for {pin_name delta} $moves {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        flow_fail "clock budget: no pin $pin_name"
    }
    dict set instance_moves [get_full_name [get_cells -of_objects $pin]] $delta
}

set rows {}
set worst_setup ""
set worst_hold ""
foreach pin_name [lsort [dict keys $moves]] {
    set delta [dict get $moves $pin_name]
    set pin [get_pins $pin_name]
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    lassign [worst_after [find_timing_paths -path_delay max -to $inputs -group_path_count 50 -endpoint_path_count 50] max] capture_setup setup_in
    lassign [worst_after [find_timing_paths -path_delay min -to $inputs -group_path_count 50 -endpoint_path_count 50] min] capture_hold hold_in
    lassign [worst_after [find_timing_paths -path_delay max -from $pin -group_path_count 50 -endpoint_path_count 1] max] launch_setup setup_out
    lassign [worst_after [find_timing_paths -path_delay min -from $pin -group_path_count 50 -endpoint_path_count 1] min] launch_hold hold_out

    set setup [lindex [lsort -real [lmap value [list $setup_in $setup_out] {expr {$value eq "" ? [continue] : $value}}]] 0]
    set hold [lindex [lsort -real [lmap value [list $hold_in $hold_out] {expr {$value eq "" ? [continue] : $value}}]] 0]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
    lappend rows [format "%-60s %7.3f %8s %8s %8s %8s %8s %8s" $pin_name $delta \
        [format_slack $capture_setup] [format_slack $launch_setup] [format_slack $setup] \
        [format_slack $capture_hold] [format_slack $launch_hold] [format_slack $hold]]
}

file mkdir $::env(BUDGET_OUT)
set stream [open $::env(BUDGET_OUT)/budget_${corner}_$mode.txt w]
puts $stream "clock budget $corner $mode: [dict size $moves] moved sinks, worst setup after [format_slack $worst_setup] ns, worst hold after [format_slack $worst_hold] ns"
puts $stream [format "%-60s %7s %8s %8s %8s %8s %8s %8s" pin delta su_capt su_laun su_after ho_capt ho_laun ho_after]
puts $stream [join $rows "\n"]
close $stream
puts "clock budget $corner $mode: [dict size $moves] moved sinks, worst setup after [format_slack $worst_setup] ns, worst hold after [format_slack $worst_hold] ns"
