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

# worst slack of the paths that end at a cell's data pins and of those that start at its clock pin. A path between
# two moved sinks is counted with one move only, which is the pessimistic side when both move the same way.
proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc after_move {capture launch delta sign} {
    set values {}
    if {$capture ne ""} { lappend values [expr {$capture + $sign * $delta}] }
    if {$launch ne ""} { lappend values [expr {$launch - $sign * $delta}] }
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

proc format_slack {value} {
    if {$value eq ""} {
        return "-"
    }
    return [format %.3f $value]
}

set rows {}
set worst_setup ""
set worst_hold ""
foreach pin_name [lsort [dict keys $moves]] {
    set delta [dict get $moves $pin_name]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        flow_fail "clock budget: no pin $pin_name"
    }
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set capture_setup [worst_slack [find_timing_paths -path_delay max -to $inputs -group_path_count 1]]
    set capture_hold [worst_slack [find_timing_paths -path_delay min -to $inputs -group_path_count 1]]
    set launch_setup [worst_slack [find_timing_paths -path_delay max -from $pin -group_path_count 1]]
    set launch_hold [worst_slack [find_timing_paths -path_delay min -from $pin -group_path_count 1]]

    # a later clock gives setup to the paths it captures and takes it from those it launches; hold the other way
    set setup [after_move $capture_setup $launch_setup $delta 1]
    set hold [after_move $capture_hold $launch_hold $delta -1]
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
