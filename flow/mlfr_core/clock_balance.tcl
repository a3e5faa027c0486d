# balance the tap sites of the designed clock tree: every free and gate tap whose registers and SRAMs arrive early
# gets trim buffers in front of it, at the slow corner, so that the sites meet the latest one that cannot be made
# earlier. The caller sets balance_report and defines balance_edit_begin and balance_edit_end, which open and close
# an edit of the netlist and leave the parasitics estimated: placement parasitics in the clock tree stage, and
# global-route parasitics in the global-route stage (the third attempt at the tree, after r20 and r21 missed slow
# skew with taps balanced on placement estimates alone). The state is read from the database, so that both stages
# run the same code: taps are the buffers named clock_tap_*, the SRAMs', the egress gate's and the test clock
# muxes' by their names, and the trims of a tap are the chain of clock_trim_* buffers in front of it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc tap_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {sg13g2_(buf|inv|slgcp|mux2)} [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}
proc mean_sink_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# the taps, their kinds and their trims as the database holds them
set tap_names {}
set special_taps {}
set trims {}
set trim_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clock_trim_([0-9]+)$} $name -> index]} {
        set trim_count [expr {max($trim_count, $index + 1)}]
    }
    if {![string match clock_tap_* $name]} {
        continue
    }
    lappend tap_names $name
    if {[string match clock_tap_sram_* $name]} {
        dict set special_taps $name sram
    } elseif {$name eq "clock_tap_egress"} {
        dict set special_taps $name egress
    } elseif {[string match clock_tap_mux_* $name]} {
        dict set special_taps $name mux
    }
    # the chain is walked from the tap upwards, so the newest trim, next to the tap, is found first
    set chain {}
    set feed [[$inst findITerm A] getNet]
    while {$feed ne "NULL"} {
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match clock_trim_* [[$driver getInst] getName]]} {
            break
        }
        set chain [linsert $chain 0 [[$driver getInst] getName]]
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    dict set trims $name $chain
}
if {![llength $tap_names]} {
    flow_fail "clock balance: no clock_tap_* buffers in the database"
}

set_propagated_clock [all_clocks]
set tap_sink_pins {}
foreach name $tap_names {
    set pins [tap_sinks [get_nets ${name}_net]]
    if {[llength $pins]} {
        dict set tap_sink_pins $name $pins
    }
}

# trim buffers go in front of a tap, the newest next to it
proc add_trim {tap_name} {
    set tap [$::block findInst $tap_name]
    lassign [$tap getLocation] x y
    set name "clock_trim_$::trim_count"
    set trim [odb::dbInst_create $::block [$::db findMaster $::clock_trim_buffer] $name]
    $trim setLocation [expr {$x + 4 * $::dbu}] $y
    $trim setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    set input [$tap findITerm A]
    set feed [$input getNet]
    $input disconnect
    [$trim findITerm A] connect $feed
    [$trim findITerm X] connect $net
    $input connect $net
    dict lappend ::trims $tap_name $name
    incr ::trim_count
}
proc remove_trim {tap_name} {
    set names [dict get $::trims $tap_name]
    set name [lindex $names end]
    dict set ::trims $tap_name [lrange $names 0 end-1]
    if {$name eq ""} {
        return
    }
    set trim [$::block findInst $name]
    set feed [[$trim findITerm A] getNet]
    set net [[$trim findITerm X] getNet]
    set input [[$::block findInst $tap_name] findITerm A]
    $input disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $net
    $input connect $feed
}
proc tap_arrivals {} {
    set arrivals {}
    dict for {name pins} $::tap_sink_pins {
        dict set arrivals $name [mean_sink_arrival $pins]
    }
    return $arrivals
}

# the targets: the latest register tap once its own trims are taken out, SRAMs pulled earlier by a set amount,
# and for a test clock mux the arrival at its clk input that puts its registers on the target in shift
set arrivals [tap_arrivals]
set target 0.0
dict for {name arrival} $arrivals {
    if {![dict exists $special_taps $name]} {
        set target [expr {max($target, $arrival - [llength [dict get $trims $name]] * $clock_trim_delay)}]
    }
}
set stream [open $balance_report w]
puts $stream [format "target %.3f ns, SRAMs %.3f ns" $target [expr {$target - $clock_sram_pull}]]
proc tap_target {name} {
    set kind [expr {[dict exists $::special_taps $name] ? [dict get $::special_taps $name] : "register"}]
    switch $kind {
        sram {
            return [expr {$::target - $::clock_sram_pull}]
        }
        mux {
            set input [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"]
            set mux [get_cells -of_objects $input]
            set output [get_pins -of_objects $mux -filter "direction == output"]
            set functional [get_pins -of_objects $mux -filter "lib_pin_name == A0"]
            set mux_delay [expr {[get_property $output arrival_max_rise] - [get_property $functional arrival_max_rise]}]
            set below [expr {[mean_sink_arrival [dict get $::tap_sink_pins $name]] - [get_property $output arrival_max_rise]}]
            return [expr {$::target - $below - $mux_delay}]
        }
        default {
            return $::target
        }
    }
}
proc tap_arrival {name arrivals} {
    if {[dict exists $::special_taps $name] && [dict get $::special_taps $name] eq "mux"} {
        return [get_property [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"] arrival_max_rise]
    }
    return [dict get $arrivals $name]
}

set stage_delay $clock_trim_delay
foreach pass {1 2 3} {
    set before {}
    set changes {}
    balance_edit_begin
    dict for {name arrival} $arrivals {
        set goal [tap_target $name]
        set now [tap_arrival $name $arrivals]
        dict set before $name $now
        set change [expr {int(round(($goal - $now) / $stage_delay))}]
        puts $stream [format "pass %d %-22s %4d sinks %.3f ns, goal %.3f, %d trims %+d" $pass $name \
            [llength [dict get $tap_sink_pins $name]] $now $goal [llength [dict get $trims $name]] $change]
        for {set step 0} {$step < $change} {incr step} {
            add_trim $name
        }
        for {set step 0} {$step < -$change && [llength [dict get $trims $name]]} {incr step} {
            remove_trim $name
        }
        dict set changes $name $change
    }
    balance_edit_end
    set arrivals [tap_arrivals]
    set moved 0.0
    set stages 0
    dict for {name change} $changes {
        if {$change > 0} {
            set moved [expr {$moved + [tap_arrival $name $arrivals] - [dict get $before $name]}]
            incr stages $change
        }
    }
    if {$stages > 0 && $moved > 0.0} {
        set stage_delay [expr {$moved / $stages}]
    }
    set trim_total 0
    dict for {name chain} $trims {
        incr trim_total [llength $chain]
    }
    puts $stream [format "pass %d: %d trim buffers, %.3f ns a trim stage" $pass $trim_total $stage_delay]
}
dict for {name arrival} $arrivals {
    puts $stream [format "final %-22s %.3f ns, goal %.3f, %d trims" $name [tap_arrival $name $arrivals] \
        [tap_target $name] [llength [dict get $trims $name]]]
}
close $stream
