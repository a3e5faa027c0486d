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

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        miss "clock report: $name is not set"
        finish
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast}} {
    miss "clock report: corner $corner is neither slow nor fast"
    finish
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [list $::env(CLOCK_ODB) {*}$spef] {
    if {![file readable $file]} {
        miss "clock report $corner: no file $file"
        finish
    }
}

# one corner, the built tree propagated
read_views $core_macros [list $corner]
if {[catch {read_checkpoint $::env(CLOCK_ODB) $design} message]} {
    miss "clock report $corner: cannot read $::env(CLOCK_ODB): $message"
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

# sink groups: each SRAM, the flops behind the egress gate, every other flop on clk_core.
# flops of clk_ingress and clk_spi do not hang on the clk tree in this mode and are counted apart.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set sram_count 12
if {[llength $srams] != $sram_count} {
    miss "clock report $corner: [llength $srams] SRAMs in the database, $sram_count planned"
}
if {[llength [get_cells -quiet u_clocks.u_egress_gate.u_cell]] != 1} {
    miss "clock report $corner: no egress clock gate u_clocks.u_egress_gate.u_cell"
}

set groups {}
set others 0
set fanout {}
foreach pin [all_registers -clock_pins] {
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
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        miss "clock report $corner: no clock arrival at [get_full_name $pin]"
        continue
    }
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
    dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
foreach sram $srams {
    set pins [get_pins -quiet -of_objects [get_cells $sram] -filter "name == A_CLK || name == B_CLK"]
    if {![dict exists $groups $sram] || [llength [dict get $groups $sram]] != [llength $pins]} {
        miss "clock report $corner: the clock pins of $sram are not all clk_core sinks"
    }
}
foreach group {flops clk_egress all} {
    if {![dict exists $groups $group]} {
        miss "clock report $corner: no sink in group $group"
        dict set groups $group {}
    }
}

# a placed database has one net from the port to every sink, which no tree would leave
set widest [lrange [lsort -stride 2 -index 1 -integer -decreasing $fanout] 0 1]
set tree_limit 64
if {[lindex $widest 1] > $tree_limit} {
    miss "clock report $corner: no clock tree built, net [lindex $widest 0] drives [lindex $widest 1] sinks"
}

# table, arrivals late with the SDC's derate, from the clk port with the pad's drive
set insertion_limit 3.5
set skew_limit 0.6
set report [open $::env(CLOCK_REPORT) w]
puts $report "database $::env(CLOCK_ODB)"
puts $report "corner $corner"
puts $report "parasitics [expr {$spef ne {} ? $spef : {estimated from placement}}]"
puts $report [format "%-36s %6s %9s %9s %7s" group sinks min_ns max_ns skew_ns]
foreach group [concat flops clk_egress $srams all] {
    set arrivals [lsort -real [dict get $groups $group]]
    if {![llength $arrivals]} continue
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    puts $report [format "%-36s %6d %9.3f %9.3f %7.3f" $group [llength $arrivals] $low $high [expr {$high - $low}]]
}
puts $report "sinks on clk_ingress and clk_spi, not judged: $others"
puts $report "widest leaf net: $widest"
puts $report "limits: insertion $insertion_limit ns, skew $skew_limit ns over all groups"
close $report
puts [exec cat $::env(CLOCK_REPORT)]

set arrivals [lsort -real [dict get $groups all]]
if {[llength $arrivals]} {
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    if {$high > $insertion_limit} {
        miss [format "clock report %s: insertion %.3f ns over %.1f ns" $corner $high $insertion_limit]
    }
    if {$high - $low > $skew_limit} {
        miss [format "clock report %s: skew %.3f ns over %.1f ns" $corner [expr {$high - $low}] $skew_limit]
    }
}
finish
