source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
set_thread_count 2

set misses {}
proc miss {message} {
    puts "MISS $message"
    lappend ::misses $message
}
proc finish {} {
    exit [expr {[llength $::misses] > 0}]
}

# inputs
foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        miss "clock analysis: $name is not set"
        finish
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    miss "clock analysis: corner $corner is neither slow nor fast"
    finish
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set late [expr {[info exists ::env(CLOCK_LATE)] && $::env(CLOCK_LATE) ne "" ? $::env(CLOCK_LATE) : 2.9}]
set early [expr {[info exists ::env(CLOCK_EARLY)] && $::env(CLOCK_EARLY) ne "" ? $::env(CLOCK_EARLY) : 2.45}]
foreach threshold [list $late $early] {
    if {![string is double -strict $threshold]} {
        miss "clock analysis $corner: threshold $threshold is not a number"
        finish
    }
}
foreach file [list $::env(CLOCK_ODB) {*}$spef] {
    if {![file readable $file]} {
        miss "clock analysis $corner: no file $file"
    }
}
set liberty [list [kit_cell_lib $corner] [kit_io_lib $corner]]
foreach macro $core_macros {
    if {[catch {lappend liberty [kit_macro_view $macro lib $corner]} message]} {
        miss "clock analysis $corner: no Liberty of $macro ($message)"
    }
}
foreach file $liberty {
    if {![file readable $file]} {
        miss "clock analysis $corner: no Liberty $file"
    }
}
if {[llength $misses]} {
    finish
}

# one corner, as the clock report reads it
read_views $core_macros [list $corner]
if {[catch {read_checkpoint $::env(CLOCK_ODB) $design} message]} {
    miss "clock analysis $corner: cannot read $::env(CLOCK_ODB): $message"
    finish
}
set ::clock_tree_built 1
read_constraints constraints/mlfr_core.func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    source $kit_platform/setRC.tcl
    estimate_parasitics -placement
}

# the clock report's sink groups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set sram_count 12
if {[llength $srams] != $sram_count} {
    miss "clock analysis $corner: [llength $srams] SRAMs in the database, $sram_count planned"
}
if {[llength [get_cells -quiet u_clocks.u_egress_gate.u_cell]] != 1} {
    miss "clock analysis $corner: no egress clock gate u_clocks.u_egress_gate.u_cell"
}
set register_groups {}
set report_groups {}
set arrivals {}
set others 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set instance [get_name [get_cells -of_objects $pin]]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$instance in $srams} {
        set group $instance
    } elseif {"clk_egress" in $clocks} {
        set group clk_egress
    } elseif {"clk_core" in $clocks} {
        set group flops
    } else {
        incr others
        dict set register_groups $name other
        continue
    }
    dict set register_groups $name $group
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        miss "clock analysis $corner: no clock arrival at $name"
        continue
    }
    dict set arrivals $name $arrival
    dict lappend report_groups $group $arrival
    dict lappend report_groups all $arrival
}

# the tree from the clk port down: buffers, inverters, clock gates and clock muxes pass the clock on, a register
# clock pin is a sink, and any other load (an antenna diode, a data pin) is counted apart
set source [get_property [get_clocks clk_core] sources]
set pending [list [list [get_nets [get_full_name $source]] - -]]
set seen {}
set sinks {}
set other_loads {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net tap gate
    set pending [lrange $pending 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
        continue
    }
    dict set seen $net_name $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_slgcp* $master] && $port eq "CLK") \
                || ([string match sg13g2_mux2* $master] && $port in {A0 A1})} {
            set below_tap [expr {[string match clock_tap_* $cell_name] ? $cell_name : $tap}]
            set below_gate [expr {[string match sg13g2_slgcp* $master] ? $cell_name : $gate}]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net] && $output_net ne "NULL"} {
                    lappend pending [list $output_net $below_tap $below_gate]
                }
            }
        } elseif {[dict exists $register_groups [get_full_name $pin]]} {
            dict set sinks [get_full_name $pin] [list $pin $net_name $tap $gate]
        } else {
            dict incr other_loads $master
        }
    }
}

# tree against register query
set missing {}
dict for {name group} $register_groups {
    if {$group ne "other" && ![dict exists $sinks $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    set missing [lsort -dictionary $missing]
    miss "clock analysis $corner: [llength $missing] clock sinks not reached from the clk port, the first [lrange $missing 0 2]"
}
set rows {}
set untapped {}
foreach name [lsort -dictionary [dict keys $sinks]] {
    lassign [dict get $sinks $name] pin net tap gate
    set group [dict get $register_groups $name]
    if {$group eq "other" || ![dict exists $arrivals $name]} {
        continue
    }
    if {$tap eq "-"} {
        lappend untapped $name
    }
    dict set rows $name [list $pin $group [dict get $arrivals $name] $net $tap $gate]
}
if {![dict size $rows]} {
    miss "clock analysis $corner: no clock sink found on the clk_core tree"
    finish
}
if {[llength $untapped]} {
    miss "clock analysis $corner: no clock tree built, [llength $untapped] of [dict size $rows] sinks hang under no clock_tap_* buffer"
}

# group figures against the report's
set tree_groups {}
dict for {name row} $rows {
    lassign $row pin group arrival
    dict lappend tree_groups $group $arrival
    dict lappend tree_groups all $arrival
}
proc group_line {groups group} {
    if {![dict exists $groups $group]} {
        return ""
    }
    set arrivals [lsort -real [dict get $groups $group]]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    return [format "%-36s %6d %9.3f %9.3f %7.3f" $group [llength $arrivals] $low $high [expr {$high - $low}]]
}
set group_lines {}
set groups_agree 1
foreach group [concat flops clk_egress $srams all] {
    set line [group_line $tree_groups $group]
    if {$line ne [group_line $report_groups $group]} {
        miss "clock analysis $corner: group $group reads '[regsub -all { +} $line { }]' on the tree and\
            '[regsub -all { +} [group_line $report_groups $group] { }]' as the clock report computes it"
        set groups_agree 0
    }
    if {$line eq ""} {
        miss "clock analysis $corner: no sink in group $group"
        continue
    }
    lappend group_lines $line
}

# leaf nets
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# lengths along the centre line from point to point; the path iterator hides patch rectangles
proc wire_layers {wire} {
    set lengths {}
    $::paths begin $wire
    while {[$::paths getNextPath $::path]} {
        set point [$::path cget -point]
        set x [$point getX]
        set y [$point getY]
        while {[$::paths getNextShape $::shape]} {
            set point [$::shape cget -point]
            if {![[$::shape cget -shape] isVia]} {
                dict incr lengths [[$::shape cget -layer] getName] [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
            }
            set x [$point getX]
            set y [$point getY]
        }
    }
    return $lengths
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set scene [sta::cmd_scene]
set leaf_sinks {}
dict for {name row} $rows {
    dict lappend leaf_sinks [lindex $row 3] $name
}
set leaves {}
foreach net_name [lsort -dictionary [dict keys $leaf_sinks]] {
    set net [dict get $seen $net_name]
    set driver_pin [lindex [sta::net_driver_pins $net] 0]
    if {[$driver_pin is_top_level_port]} {
        set driver [get_full_name $driver_pin]
        set driver_cell port
    } else {
        set driver [get_full_name [get_cells -of_objects $driver_pin]]
        set driver_cell [get_property [get_cells -of_objects $driver_pin] ref_name]
    }
    set slew [get_property $driver_pin slew_max_rise]
    set driver_arrival [get_property $driver_pin arrival_max_rise]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set times [lsort -real [lmap name [dict get $leaf_sinks $net_name] {lindex [dict get $rows $name] 2}]]
    set total 0.0
    foreach time $times {
        set total [expr {$total + $time}]
    }
    set db_net [sta::sta_to_db_net $net]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$db_net getBTerms] {
        lassign [centre [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
        set source routed
        set layers {}
        set length 0.0
        foreach {layer dbu_length} [lsort -dictionary -stride 2 -index 0 [wire_layers $wire]] {
            lappend layers [format "%s:%.1f" $layer [um $dbu_length]]
            set length [expr {$length + [um $dbu_length]}]
        }
        set layers [join $layers ,]
    } else {
        set source hpwl
        set layers -
        set length $hpwl
    }
    set detour [expr {$hpwl > 0 ? $length / $hpwl : 1.0}]
    set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
    set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
    set tap [lindex [dict get $rows [lindex [dict get $leaf_sinks $net_name] 0]] 4]
    dict set leaves $net_name [list $driver $driver_cell $fanout [llength $times] [lindex $times 0] [lindex $times end] \
        [expr {$total / [llength $times]}] $length $source $layers $pin_cap $wire_cap $slew $driver_arrival $hpwl $detour $tap]
}

# tables
file mkdir $::env(CLOCK_OUT)
set stream [open $::env(CLOCK_OUT)/sinks.tsv w]
puts $stream [join {pin group cell arrival_ns leaf_net leaf_driver leaf_driver_cell tap gate x_um y_um} \t]
dict for {name row} $rows {
    lassign $row pin group arrival net tap gate
    set leaf [dict get $leaves $net]
    lassign [centre [[sta::sta_to_db_pin $pin] getBBox]] x y
    puts $stream [join [list $name $group [get_property [get_cells -of_objects $pin] ref_name] [format %.3f $arrival] $net \
        [lindex $leaf 0] [lindex $leaf 1] $tap $gate [format %.3f [um $x]] [format %.3f [um $y]]] \t]
}
close $stream

set stream [open $::env(CLOCK_OUT)/leaves.tsv w]
puts $stream [join {net driver driver_cell fanout sinks min_ns max_ns mean_ns spread_ns length_um length_source layers_um \
    pin_cap_ff wire_cap_ff driver_slew_ns driver_arrival_ns hpwl_um detour tap} \t]
dict for {net leaf} $leaves {
    lassign $leaf driver driver_cell fanout count low high mean length source layers pin_cap wire_cap slew driver_arrival hpwl detour tap
    puts $stream [join [list $net $driver $driver_cell $fanout $count [format %.3f $low] [format %.3f $high] [format %.3f $mean] \
        [format %.3f [expr {$high - $low}]] [format %.1f $length] $source $layers [format %.2f $pin_cap] [format %.2f $wire_cap] \
        [format %.3f $slew] [format %.3f $driver_arrival] [format %.1f $hpwl] [format %.3f $detour] $tap] \t]
}
close $stream

set tap_sinks {}
set tap_leaves {}
dict for {name row} $rows {
    dict lappend tap_sinks [lindex $row 4] [lindex $row 2]
}
dict for {net leaf} $leaves {
    dict incr tap_leaves [lindex $leaf end]
}
set stream [open $::env(CLOCK_OUT)/taps.tsv w]
puts $stream [join {tap cell leaf_nets sinks min_ns max_ns mean_ns spread_ns} \t]
foreach tap [lsort -dictionary [dict keys $tap_sinks]] {
    set times [lsort -real [dict get $tap_sinks $tap]]
    set total 0.0
    foreach time $times {
        set total [expr {$total + $time}]
    }
    set cell [expr {$tap eq "-" ? "-" : [get_property [get_cells $tap] ref_name]}]
    puts $stream [join [list $tap $cell [dict get $tap_leaves $tap] [llength $times] [format %.3f [lindex $times 0]] \
        [format %.3f [lindex $times end]] [format %.3f [expr {$total / [llength $times]}]] \
        [format %.3f [expr {[lindex $times end] - [lindex $times 0]}]]] \t]
}
close $stream

# summary
proc leaf_line {net leaf} {
    lassign $leaf driver driver_cell fanout count low high mean length source layers pin_cap wire_cap slew driver_arrival hpwl detour
    return [format "%-40s %-36s %-16s %4d %7.3f %7.3f %9.3f %8.1f %-6s %7.2f %7.2f %6.3f %s" $net $driver $driver_cell $fanout \
        $low $high $driver_arrival $length $source $pin_cap $wire_cap $detour $layers]
}
set leaf_header [format "%-40s %-36s %-16s %4s %7s %7s %9s %8s %-6s %7s %7s %6s %s" net driver cell load min_ns max_ns driver_ns \
    length_um source pin_ff wire_ff detour layers_um]
set late_leaves {}
set early_leaves {}
dict for {net leaf} $leaves {
    if {[lindex $leaf 5] > $late} {
        lappend late_leaves [list $net [lindex $leaf 5]]
    }
    if {[lindex $leaf 4] < $early} {
        lappend early_leaves [list $net [lindex $leaf 4]]
    }
}
set stream [open $::env(CLOCK_OUT)/summary.txt w]
puts $stream "database $::env(CLOCK_ODB)"
puts $stream "corner $corner"
puts $stream "parasitics [expr {$spef ne {} ? $spef : {estimated from placement}}]"
puts $stream [format "%-36s %6s %9s %9s %7s" group sinks min_ns max_ns skew_ns]
foreach line $group_lines {
    puts $stream $line
}
puts $stream "sinks on clk_ingress and clk_spi, not judged: $others"
puts $stream "the tree's sinks give [expr {$groups_agree ? {the clock report's group figures} : {other group figures than the clock report, see the misses}}]"
puts $stream "leaf nets [dict size $leaves], taps [dict size $tap_sinks], other loads on clock nets:\
    [expr {[dict size $other_loads] ? [join [lmap master [lsort -dictionary [dict keys $other_loads]] {format "%s %d" $master [dict get $other_loads $master]}] {, }] : {none}}]"
puts $stream ""
puts $stream "leaf nets with a sink later than $late ns: [llength $late_leaves]"
puts $stream $leaf_header
foreach item [lsort -real -decreasing -index 1 $late_leaves] {
    puts $stream [leaf_line [lindex $item 0] [dict get $leaves [lindex $item 0]]]
}
puts $stream ""
puts $stream "leaf nets with a sink earlier than $early ns: [llength $early_leaves]"
puts $stream $leaf_header
foreach item [lsort -real -index 1 $early_leaves] {
    puts $stream [leaf_line [lindex $item 0] [dict get $leaves [lindex $item 0]]]
}
foreach message $misses {
    puts $stream "MISS $message"
}
close $stream
puts [exec cat $::env(CLOCK_OUT)/summary.txt]
finish
