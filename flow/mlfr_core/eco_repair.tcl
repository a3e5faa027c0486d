source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/settings_eco.tcl
set started [clock seconds]
set_thread_count $flow_threads

# one corner and one mode a session, as at the hold stage. With two corners loaded the divided egress clocks
# take the slow latency at the fast corner too, and two modes as scenes time the input ports wrongly.
set role $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)
set input $build/$::env(ECO_INPUT)
read_views $core_macros $role
read_checkpoint $input $design
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.$mode.sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $kit_dont_use

# scan_en stays held in func as sign-off holds it: the shift sessions repair the scan paths, and a free
# scan_en timed them against the func period here, where r10's shift hold cells read as -2.2 ns of func setup
# a report extracts the wires with the capacitance of sign-off's corner, its max RC at slow and min RC at fast,
# and keeps the SPEF beside the database. Extraction rewrites every wire in the order of its tree, and the router
# then reads some of them back as non-orthogonal (DRT-1010), so no database is written after it. Repairs read
# the SPEF of the routed database: a net that a session changed keeps its old wire there until it is routed.
if {$repair eq "report"} {
    set name [file rootname [file tail $input]]_timing_${role}_$mode
    set spef [file rootname $input]_$role.spef

    # a shift report reads the SPEF that the func report of the same database and corner wrote
    if {$mode eq "func"} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $kit_rc_rules
        set scale [dict get $kit_rc_scale $role]
        adjust_rc -gndc_factor $scale -cc_factor $scale
        write_spef $spef
    } elseif {![file exists $spef] || [file mtime $spef] < [file mtime $input]} {
        flow_fail "eco report $role $mode: $spef is missing or older than $input; run the func report first"
    }
} else {
    # a round names its sessions by its prefix (eco, eco2) and reads the SPEF of the database it started from
    set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "eco"}]
    set name ${round}_${repair}_${role}_$mode
    set spef_base [expr {[info exists ::env(ECO_SPEF_BASE)] ? $::env(ECO_SPEF_BASE) : "route"}]
    set spef $build/${spef_base}_$role.spef
    if {![file exists $spef]} {
        flow_fail "eco $repair $role $mode: no $spef"
    }
}
read_spef $spef

proc slack_line {label} {
    return [format "%s setup_wns_ns %.3f tns_ns %.3f hold_wns_ns %.3f tns_ns %.3f setup_misses %d hold_misses %d" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc electrical_line {label} {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
        sta::with_output_to_variable text [list report_check_types -$check -violators]
        lappend counts [regexp -all {\(VIOLATED\)} $text]
    }
    return [format "%s slew_misses %d cap_misses %d fanout_misses %d" $label {*}$counts]
}

set stream [open $reports/$name.txt w]
puts $stream [slack_line before]
puts $stream [electrical_line before]

# a report session ends here
if {$repair eq "report"} {
    close $stream
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
        > $reports/${name}_setup.txt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
        > $reports/${name}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
    stage_done "eco report $role $mode" $started
    exit
}

# the pins of every net, with each cell's master and place, to find the nets the repair changed
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set block [ord::get_db_block]
# the later rounds' procedures, and the buffer test that the hold sessions share with them
source flow/mlfr_core/eco_second.tcl
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
global_route -start_incremental -allow_congestion

# the resizer has no estimate of the nets it changes on a routed block (EST-0027), so repairs work on extracted
# wires. It buffers most slew and capacitance misses so, but not every net detoured round the SRAMs (RSZ-0075).
# Global-route parasitics would serve it, but the guides of routed nets stop its tree builder (RSZ-0074).
if {$repair eq "setup"} {
    # a net that a session makes has no parasitics until the block is routed again, so the buffers added here
    # are strong ones, and setup is won by sizing and pin swaps, which keep the nets. In run r14 the fanout
    # trees of sg13g2_buf_1 that repair_design built read 2 ns slower once routed (slow setup -0.89 to -2.80 ns).
    set_dont_use $eco_setup_dont_use
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    puts $stream [electrical_line "after repair_design"]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
} elseif {$repair eq "second"} {
    # the second round's own edits (eco_second.tcl), then sizing and pin swaps on the extracted wires; the hold
    # cells are kept as they are, as in the sizing session
    set ports [port_buffers $stream]
    lassign [port_register_clocks $stream] moved removed
    set electrical [electrical_buffers $stream]
    puts $stream "port buffers [llength $ports], clock pins moved $moved, clock buffers removed [llength $removed],\
        electrical buffers [llength $electrical]"
    puts $stream [electrical_line "after the buffers, new nets without wires"]
    set_dont_touch [get_cells -quiet {hold* eco_delay_*}]
    repair_timing -setup -setup_margin $eco_second_setup_margin -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
} elseif {$repair eq "sizing"} {
    # after the hold cells, setup is won back by sizing and pin swaps alone, and the hold cells are kept as they
    # are: sized up, a delay cell became a plain buffer and reopened hold at the fast corner
    set_dont_touch [get_cells -quiet {hold* eco_delay_*}]
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
    # the second round ends with useful skew (eco_second.tcl), guarded by the fast sessions' hold files
    if {$round ne "eco"} {
        puts $stream [slack_line "after sizing"]
        lassign [useful_skew $stream [list $build/${round}_hold_fast_func.hold $build/${round}_hold_fast_shift.hold]] \
            groups buffers
        puts $stream "skew: $groups clock nets, $buffers buffers"
    }
} else {
    # repair_timing runs only in the slow func session, where it sees the setup that sign-off judges, and
    # writes the endpoints' setup slack for the other sessions. They give delay cells only to pins that keep
    # that slack, one cell at a pin: on r10's routed block the fast sessions' repair_timing took slow func
    # setup from -0.89 to -2.74 ns, and the slow shift session's to -2.21 ns, with buffers on shared nets.
    set reserve [dict get $eco_hold_setup_margins $role]
    set slack_file [expr {[info exists ::env(ECO_SLACK)] ? $::env(ECO_SLACK) : $eco_slow_slack}]
    set guarded [expr {$role ne "slow" || $mode ne "func"}]
    set slow_slack {}
    if {$guarded} {
        set file $build/$slack_file
        if {![file exists $file]} {
            flow_fail "eco hold $role $mode: $file is missing; the slow func hold session writes it"
        }
        set list [open $file]
        foreach line [split [string trim [read $list]] "\n"] {
            dict set slow_slack [lindex $line 0] [lindex $line 1]
        }
        close $list
    } else {
        repair_timing -hold -hold_margin [dict get $hold_margins $role] -setup_margin $reserve \
            -max_buffer_percent $cts_hold_buffer_percent
    }

    # a delay cell goes in front of each pin that still misses hold (in the slow func session those that
    # repair_timing gave up on, RSZ-0064), where setup keeps its margin with the cell's own delay on top. A later
    # round's sessions also give a cell to each pin under the corner's hold target, which flat timing needs at
    # fast (r24: three scan paths met by 0.8 ps in the block read -0.019 ns flat); such a margin cell must leave
    # more slow setup slack, since its new net has no wire until the block is routed again (a trial on r24's
    # third round lost 0.048 ns of slow setup so)
    set target [expr {$round eq "eco" ? 0.0 : [dict get $eco_hold_targets $role]}]
    set inserted 0
    set margin_cells 0
    set skipped {}
    for {set pass 0} {$pass < $eco_hold_rounds} {incr pass} {
        # path ends do not outlive the next timing query, so their pins are taken first
        set misses {}
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                         -slack_max $target] {
            if {[get_property $end slack] < $target} {
                dict set misses [get_full_name [get_property $end endpoint]] [get_property $end slack]
            }
        }
        set count 0
        dict for {pin_name slack} $misses {
            # an output port's miss takes its cell at the input of the buffer or delay cell that drives the port
            if {[string first / $pin_name] < 0} {
                set port_name $pin_name
                set pin_name ""
                set bterm [$block findBTerm $port_name]
                set driver [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "NULL" : [[$bterm getNet] getFirstOutput]}]
                if {$driver ne "NULL" && [is_buffer_inst [$driver getInst]] && [[$driver getInst] findITerm A] ne "NULL"} {
                    set pin_name "[[$driver getInst] getName]/A"
                }
                if {$pin_name eq ""} {
                    dict set skipped $port_name $slack
                    continue
                }
            }
            if {[dict exists $skipped $pin_name]} continue
            set room [expr {[get_property [get_pins $pin_name] slack_max] - $reserve - $eco_hold_cell_delay}]
            if {$guarded} {
                set slow [expr {[dict exists $slow_slack $pin_name] ? [dict get $slow_slack $pin_name] : $eco_slow_slack_listed}]
                set slow_reserve [expr {$slack < 0.0 ? $eco_hold_slow_reserve : $eco_hold_margin_slow_reserve}]
                set room [expr {min($room, $slow - $slow_reserve - $eco_hold_cell_slow_delay)}]
            }
            if {$room < 0} {
                dict set skipped $pin_name $slack
                continue
            }
            if {$guarded} {
                dict set slow_slack $pin_name [expr {$slow - $eco_hold_cell_slow_delay}]
            }
            incr inserted
            incr count
            if {$slack >= 0.0} {
                incr margin_cells
            }
            # a kept hold cell that drives a port takes the new cell at its input, which the resizer refuses
            # while the cell is marked dont_touch, so the mark is lifted for the insertion alone
            set load [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
            set kept [expr {$load ne "NULL" && [$load isDoNotTouch]}]
            if {$kept} {
                $load setDoNotTouch 0
            }
            insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin_name] \
                -buffer_name eco_delay_${role}_${mode}_$inserted -net_name eco_delay_${role}_${mode}_net_$inserted
            if {$kept} {
                $load setDoNotTouch 1
            }
        }
        if {!$count} break
    }
    puts $stream [format "hold target %.3f ns, delay cells %d, of them %d on pins that met hold, endpoints left for want of setup slack %d" \
        $target $inserted $margin_cells [dict size $skipped]]
    dict for {pin slack} $skipped {
        puts $stream [format "  %s hold %.3f" $pin $slack]
    }

    # hold slack at every pin below the listed bound, for the useful skew of a later round's last session, which
    # reads the fast sessions' files alone
    if {$round ne "eco" && $role eq "fast"} {
        set list [open $build/${name}.hold w]
        foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                         -slack_max $eco_hold_listed] {
            puts $list [format "%s %.4f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
        close $list
    }

    # slow func setup slack for the later sessions, for every endpoint below the listed bound
    if {!$guarded} {
        set list [open $build/$slack_file w]
        foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                         -slack_max $eco_slow_slack_listed] {
            puts $list [format "%s %.4f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
        close $list
    }
}

# cells that the repair did not change stay where they are, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $inst_name]
        || [dict get $masters $inst_name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose -report_file_name $reports/${name}_placement.txt} message]} {
    flow_fail "eco $role $mode: cells are not legal ($message), see $reports/${name}_placement.txt"
}

# every net whose pins, cells or places changed loses its wires and gets a global route
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
        incr added
    }
}
set pins_after [net_pins $block]
set touched {}
dict for {net_name terms} $pins_after {
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $terms} {
        lappend touched $net_name
    }
}
foreach net_name $touched {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
global_connect

# the nets that await the detailed router, those of earlier sessions included
set output $build/$::env(ECO_OUTPUT)
set waiting {}
set previous [file rootname $input].nets
if {[file exists $previous]} {
    set list [open $previous]
    foreach net_name [split [string trim [read $list]] "\n"] {
        if {$net_name ne "" && [$block findNet $net_name] ne "NULL"} {
            dict set waiting $net_name 1
        }
    }
    close $list
}
foreach net_name $touched {
    dict set waiting $net_name 1
}
write_db $output
set list [open [file rootname $output].nets w]
puts $list [join [dict keys $waiting] "\n"]
close $list

# nets that the repair made or changed keep the parasitics of their old wires or have none, so the figures
# after the repair are estimates until the block is routed and extracted again
puts $stream [slack_line after]
puts $stream [electrical_line after]
puts $stream "cells added $added, nets changed [llength $touched], nets awaiting the router [dict size $waiting]"
close $stream
report_checks -path_delay [expr {$repair eq "hold" ? "min" : "max"}] -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/${name}_paths.txt
stage_done "eco $repair $role $mode" $started
