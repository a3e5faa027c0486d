source flow/common/open.tcl
source flow/mlfr_core/settings.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
    flow_fail "flat timing: mode $mode and corner $corner, not func or shift and slow or fast"
}
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set chip_netlist $::env(FLAT_CHIP_NETLIST)
set core_netlist $::env(FLAT_CORE_NETLIST)
set chip_spef $::env(FLAT_CHIP_SPEF)
set core_spef $::env(FLAT_CORE_SPEF)
set chip_sdc $::env(FLAT_CHIP_SDC)
set core_sdc [expr {$mode eq "func" ? $::env(FLAT_CORE_SDC) : "none"}]

# inputs, where a SPEF given as none leaves its level without parasitics for a trial run
set inputs [list chip_netlist $chip_netlist core_netlist $core_netlist chip_spef $chip_spef core_spef $core_spef chip_sdc $chip_sdc]
if {$mode eq "func"} {
    lappend inputs core_sdc $core_sdc
}
foreach {name file} $inputs {
    if {$file ne "none" || $name ni {chip_spef core_spef}} {
        if {![file isfile $file]} {
            flow_fail "flat timing: no $name $file"
        }
    }
}

# libraries of the corner: cells, pads, SRAMs
read_liberty [kit_cell_lib $corner]
read_liberty [kit_io_lib $corner]
foreach macro $core_macros {
    read_liberty [kit_macro_view $macro lib $corner]
}

# the block's netlist under the chip's, as u_core
read_verilog $core_netlist
read_verilog $chip_netlist
link_design mlfr_chip
set block [get_cells -quiet u_core]
if {![llength $block] || ![get_property $block is_hierarchical]} {
    flow_fail "flat timing: u_core is not linked to the netlist of mlfr_core"
}

# the routed chip's netlist also holds bond pads, pad ring corners and fillers, which have no timing view
set physical_only {bondpad_70x70 sg13g2_Corner sg13g2_Filler*}
set unmapped {}
set leaf_count 0
set physical_count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr leaf_count
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        set reference [get_property $cell ref_name]
        set physical 0
        foreach pattern $physical_only {
            set physical [expr {$physical || [string match $pattern $reference]}]
        }
        if {$physical} {
            incr physical_count
        } else {
            lappend unmapped "[get_full_name $cell] ($reference)"
        }
    }
}
if {[llength $unmapped]} {
    flow_fail "flat timing: [llength $unmapped] instances without a Liberty cell, the first [lrange $unmapped 0 2]"
}

# parasitics, each level for its own nets. A SPEF of another netlist leaves nets unannotated, which the
# annotation check below finds.
if {$chip_spef ne "none"} {
    read_spef $chip_spef
}
if {$core_spef ne "none"} {
    read_spef -path u_core $core_spef
}

# constraint files as Tcl commands, so that a command over several lines is matched whole
proc sdc_commands {file} {
    set stream [open $file]
    set commands {}
    set command ""
    foreach line [split [read $stream] "\n"] {
        append command $line "\n"
        if {[info complete $command]} {
            lappend commands $command
            set command ""
        }
    }
    close $stream
    if {[string trim $command] ne ""} {
        flow_fail "flat timing: $file ends inside a command"
    }
    return $commands
}

proc take {commands pattern count what} {
    set found [lsearch -all -inline -regexp $commands $pattern]
    if {[llength $found] != $count} {
        flow_fail "flat timing: expected $count $what, found [llength $found]"
    }
    return $found
}

# the flat variant of the chip's functional constraints. The chip's constraints see the block through its
# abstract, which has no egress clock gate, so they place clk_egress on the block's eg_clk pin and relate the
# egress outputs to clk by a multicycle path. Flat, the block's own egress clocks stand in their place, which
# time the same edges, and the block's exceptions inside it (test clock muxes, crossings) are added.
set flat_sdc $reports/flat.sdc
set chip_commands [sdc_commands $chip_sdc]
if {$mode eq "func"} {
    set core_commands [sdc_commands $core_sdc]
    set egress_clocks [concat \
        [take $core_commands {^set egress_gate } 1 "egress gate search in $core_sdc"] \
        [take $core_commands {^if \{\[llength \$egress_gate\]} 1 "egress gate count in $core_sdc"] \
        [take $core_commands {^create_generated_clock -name clk_egress(_fwd)? } 2 "egress clocks in $core_sdc"]]
    set block_exceptions [concat \
        [take $core_commands {^set test_clock_muxes } 1 "test clock mux search in $core_sdc"] \
        [take $core_commands {^if \{\[llength \$test_clock_muxes\]} 1 "test clock mux count in $core_sdc"] \
        [take $core_commands {^set_disable_timing -from A1 -to X \$test_clock_muxes} 1 "test clock mux arcs in $core_sdc"] \
        [take $core_commands {^set_(max_delay|false_path)[^\n]*-from \[get_clocks [^\n]*-to \[get_clocks } 8 "crossings in $core_sdc"]]
    take $chip_commands {^create_generated_clock -name clk_egress(_fwd)? } 2 "egress clocks in $chip_sdc"
    take $chip_commands {^set_multicycle_path [^\n]*\$egress_outputs} 2 "egress multicycle paths in $chip_sdc"
    set flat {}
    set placed 0
    foreach command $chip_commands {
        if {[regexp {^create_generated_clock -name clk_egress(_fwd)? |^set_multicycle_path [^\n]*\$egress_outputs} $command]} {
            while {[regexp {^#} [lindex $flat end]]} {
                set flat [lrange $flat 0 end-1]
            }
            if {[string match create_generated_clock* $command] && !$placed} {
                lappend flat "# block: egress clocks\n" {*}$egress_clocks
                set placed 1
            }
        } else {
            lappend flat $command
        }
    }
    lappend flat "\n# block: test clock muxes and crossings\n" {*}$block_exceptions
    set chip_commands $flat
}
set stream [open $flat_sdc w]
puts $stream "# written by scripts/flat_timing.tcl from $chip_sdc[expr {$mode eq "func" ? " and $core_sdc" : ""}]"
puts -nonewline $stream [join $chip_commands ""]
close $stream
read_constraints $flat_sdc
set_propagated_clock [all_clocks]
check_constraints $flat_sdc $reports/check_setup.txt

# every net annotated where parasitics are read. Two kinds of driver are left out: those without a load
# (unused SRAM outputs, the clock tree's dummy loads), and the chip ports, whose nets join each port to its pad's bond pad outside the
# signal layers and are modelled by the board's driving cells and loads.
proc unannotated {report} {
    sta::with_output_to_variable text {
        report_parasitic_annotation -report_unannotated
    }
    set stream [open $report w]
    puts $stream $text
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        flow_fail "flat timing: cannot read the parasitic annotation report, see $report"
    }
    set kinds {ports 0 unloaded 0 other {}}
    foreach line [split $text "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        if {[llength [get_ports -quiet $name]]} {
            dict incr kinds ports
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
        if {[string match */pad $name] && [llength [get_ports -quiet -of_objects $net]]} {
            dict incr kinds ports
        } elseif {!$loads} {
            dict incr kinds unloaded
        } else {
            dict lappend kinds other $name
        }
    }
    if {[dict get $kinds ports] + [dict get $kinds unloaded] + [llength [dict get $kinds other]] != $count} {
        flow_fail "flat timing: the parasitic annotation report lists $count drivers, of which this check read [expr {[dict get $kinds ports] + [dict get $kinds unloaded] + [llength [dict get $kinds other]]}], see $report"
    }
    return $kinds
}

set kinds [unannotated $reports/unannotated.txt]
set unannotated [llength [dict get $kinds other]]
if {$chip_spef ne "none" && $core_spef ne "none" && $unannotated > 0} {
    flow_fail "flat timing: $unannotated loaded drivers without parasitics, the first [lrange [dict get $kinds other] 0 2], see $reports/unannotated.txt"
}

# slack of each check, with its worst paths
set path_count 10
set summary [list "flat timing of mlfr_chip with mlfr_core as u_core, mode $mode, corner $corner"]
foreach {name file} $inputs {
    lappend summary [format "input %-12s %s" $name $file]
}
lappend summary [format "instances %d, of which physical only %d" $leaf_count $physical_count]
lappend summary [format "drivers without parasitics %d, chip port nets %d, unloaded drivers %d" \
    $unannotated [dict get $kinds ports] [dict get $kinds unloaded]]
set failures {}
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violations [sta::endpoint_violation_count $side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        flow_fail "flat timing: $check has no timed path (worst slack $worst)"
    }
    lappend summary [format "%-5s wns_ns %8.3f tns_ns %10.3f violating_endpoints %d" $check $worst $total $violations]
    set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    set listed {}
    foreach end [lrange $paths 0 [expr {$path_count - 1}]] {
        lappend listed [sta::time_sta_ui [$end slack]]
        lappend summary [format "  %8.3f  %s -> %s" [sta::time_sta_ui [$end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    set report $reports/${check}_paths.txt
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint \
        -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
    set stream [open $report]
    set reported [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $stream]]
    close $stream
    set reported [lmap {line slack} $reported {set slack}]
    if {![llength $listed] || ![llength $reported]} {
        flow_fail "flat timing: no $check path in $report"
    }
    set reported_worst [tcl::mathfunc::min {*}$reported]
    if {abs($reported_worst - $worst) > 0.0015 || abs([tcl::mathfunc::min {*}$listed] - $worst) > 0.0015} {
        flow_fail "flat timing: $check worst slack $worst ns, but $report reads $reported_worst ns"
    }
    if {$worst < 0} {
        lappend failures [format "%s wns %.3f ns over %d endpoints" $check $worst $violations]
    }
}
set stream [open $reports/summary.txt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]
if {[llength $failures]} {
    flow_fail "flat timing $mode $corner: negative slack, [join $failures {; }], see $reports"
}
puts "flat timing $mode $corner: no negative slack"
