source flow/common/kit.tcl

proc flow_fail {message} {
    puts stderr "FLOW FAIL: $message"
    exit 1
}

# the views of every stage: LEF, and Liberty for the corners named by role
proc read_views {macros roles} {
    global kit_tech_lef kit_cell_lef
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach macro $macros {
        read_lef [kit_macro_view $macro lef]
    }
    define_corners {*}$roles
    foreach role $roles {
        read_liberty -corner $role [kit_cell_lib $role]
        read_liberty -corner $role [kit_io_lib $role]
        foreach macro $macros {
            read_liberty -corner $role [kit_macro_view $macro lib $role]
        }
    }
}

proc read_checkpoint {file design} {
    if {[file extension $file] eq ".odb"} {
        read_db $file
    } else {
        read_verilog $file
        link_design $design
    }
}

# every warning while the SDC is read is an error, so that a constraint which matches nothing stops the stage.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    set ::sdc_warning ""
    proc ::sta::sta_warn {id message} {
        set ::sdc_warning "STA-$id $message"
        error $::sdc_warning
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn
    if {$failed} {
        flow_fail "$sdc: a constraint matches nothing or does not read: [expr {$::sdc_warning ne {} ? $::sdc_warning : $message}]"
    }
}

# timing checks that must be clean before placement can be judged. Pins tied to a constant (SRAM BIST inputs)
# and the ports that clocks are defined on have no path to time, so they are listed apart and pass.
proc check_constraints {sdc report} {
    set untimed {}
    foreach tie [get_cells -hierarchical * -filter "ref_name =~ sg13g2_tie*"] {
        foreach driver [get_pins -of_objects $tie -filter "direction == output"] {
            foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
                dict set untimed [get_full_name $load] "tied to [get_property $tie ref_name]"
            }
        }
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set untimed [get_full_name $source] "source of [get_name $clock]"
        }
    }
    set text [sta::with_output_to_variable result {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }]
    set problems {}
    set passed 0
    set section ""
    foreach line [split $result "\n"] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count section]} {
            continue
        }
        if {![regexp {^\s+(\S.*)$} $line -> name]} continue
        if {[string match "unconstrained endpoint*" $section] && [dict exists $untimed $name]} {
            incr passed
            continue
        }
        lappend problems "$section: $name"
    }
    set stream [open $report w]
    puts $stream $result
    puts $stream "untimed by design: $passed pins"
    foreach problem $problems {
        puts $stream "problem $problem"
    }
    close $stream
    if {[regexp {^Warning} $result] && !$passed && ![llength $problems]} {
        flow_fail "$sdc: check_setup printed a warning this flow cannot read, see $report"
    }
    if {[llength $problems]} {
        flow_fail "$sdc: check_setup found [llength $problems] problems, the first [lrange $problems 0 2], see $report"
    }
    puts "check_setup: clean, $passed constant or clock source pins untimed"
}

# every supply pin of every instance sits on a supply net, and each supply net passes check_power_grid
# (with grid 0, before cells are legal, only the pins are checked)
proc check_supplies {nets report {grid 1}} {
    set block [ord::get_db_block]
    set loose {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend loose "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    set stream [open $report w]
    foreach term $loose {
        puts $stream "unconnected supply pin $term"
    }
    foreach net [expr {$grid ? $nets : {}}] {
        if {[catch {check_power_grid -net $net -error_file $report.$net} message]} {
            puts $stream "check_power_grid $net: $message"
            lappend loose $net
        }
    }
    close $stream
    if {[llength $loose]} {
        flow_fail "[llength $loose] unconnected supply pins or broken grids, the first [lrange $loose 0 4], see $report"
    }
}

# macros lie inside the core, on the manufacturing grid, R0 or MX, fixed, and clear of each other
proc check_macros {report} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "$name is oriented [$inst getOrient]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    set stream [open $report w]
    puts $stream "[llength $macros] macros"
    foreach fault $faults {
        puts $stream $fault
    }
    close $stream
    if {![llength $macros]} {
        flow_fail "no macro found"
    }
    if {[llength $faults]} {
        flow_fail "illegal macros: [join [lrange $faults 0 4] {; }], see $report"
    }
}

# setup and hold at each corner, a line per corner, written to a report and printed
proc report_corner_slack {report corners} {
    set stream [open $report w]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts $stream [format "%s setup_wns_ns %.3f tns_ns %.3f hold_wns_ns %.3f hold_tns_ns %.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $stream
    set stream [open $report]
    puts [read $stream]
    close $stream
}

# markers in a detailed router's report; a report that was not written holds none
proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    return [regexp -all {violation type} $text]
}

# signal nets with two pins or more and no wire
proc count_open_nets {block} {
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    return $open_nets
}

proc stage_done {name started} {
    set seconds [expr {[clock seconds] - $started}]
    puts [format "FLOW %s done in %d s" $name $seconds]
    set stream [open $::reports/stage_times.txt a]
    puts $stream [format "%-16s %6d s" $name $seconds]
    close $stream
}
