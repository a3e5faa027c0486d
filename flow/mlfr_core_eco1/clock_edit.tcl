source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/settings_eco.tcl
set started [clock seconds]
set_thread_count $flow_threads

foreach name {ECO1_INPUT ECO1_EDITS ECO1_OUTPUT ECO1_NETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "clock edit: $name is not set"
    }
}
set edit_file $::env(ECO1_EDITS)
foreach file [list $::env(ECO1_INPUT) $edit_file] {
    if {![file readable $file]} {
        flow_fail "clock edit: no file $file"
    }
}

# edit file first
set stream [open $edit_file]
set lines [split [read $stream] "\n"]
close $stream
set edits {}
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {![llength $words]} continue
    set count [expr {[llength $words] - 1}]
    switch -- [lindex $words 0] {
        resize - move { set valid [expr {$count == 2}] }
        trim { set valid [expr {$count == 3}] }
        split { set valid [expr {$count >= 4}] }
        rule - remove { set valid [expr {$count == 1}] }
        default { set valid 0 }
    }
    set pins [switch -- [lindex $words 0] {
        move { lrange $words 1 1 }
        split { lrange $words 4 end }
        default { list }
    }]
    foreach pin $pins {
        if {![regexp {^[^/].*/[^/]+$} $pin]} {
            set valid 0
        }
    }
    if {!$valid} {
        flow_fail "clock edit: $edit_file line $number does not read: [string trim $line]"
    }
    lappend edits [list $number $words]
}
if {![llength $edits]} {
    flow_fail "clock edit: $edit_file holds no edit"
}

read_views $core_macros slow
read_checkpoint $::env(ECO1_INPUT) $design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc edit_fail {message} {
    flow_fail "clock edit: $::edit_file line $::edit_number ($::edit_text): $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        edit_fail "no instance $name"
    }
    return $inst
}

proc find_clock_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        edit_fail "no net $name"
    }
    if {[$net getSigType] ne "CLOCK"} {
        edit_fail "$name is a [$net getSigType] net, not a clock net"
    }
    return $net
}

proc find_pin {spec} {
    regexp {^(.*)/([^/]+)$} $spec -> inst_name pin_name
    set pin [[find_inst $inst_name] findITerm $pin_name]
    if {$pin eq "NULL"} {
        edit_fail "instance $inst_name has no pin $pin_name"
    }
    return $pin
}

proc new_name {name} {
    if {[$::block findInst $name] ne "NULL" || [$::block findNet ${name}_net] ne "NULL"} {
        edit_fail "instance $name or net ${name}_net exists already"
    }
}

# buffer or inverter, by Liberty
proc cell_function {master_name} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq ""} {
        return ""
    }
    if {[get_property $cell is_buffer]} {
        return buffer
    }
    if {[get_property $cell is_inverter]} {
        return inverter
    }
    return ""
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL" || [cell_function $name] eq ""} {
        edit_fail "$name is not a buffer or inverter of the kit"
    }
    return $master
}

# signal input and output
proc master_pins {master} {
    set pins {}
    foreach direction {INPUT OUTPUT} {
        set names [lsort [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction ? [$mterm getName] : [continue]}
        }]]
        if {[llength $names] != 1} {
            edit_fail "[$master getName] has [llength $names] $direction pins"
        }
        lappend pins [lindex $names 0]
    }
    return $pins
}

proc load_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]]
}

# the kit's Liberty gives every pin a fanout load of 1, so an antenna diode counts as a sink
set max_fanout 8
proc sink_count {net} {
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
    return [expr {[llength [load_pins $net]] + [llength $ports]}]
}

proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        edit_fail "net [$net getName] has no driving cell"
    }
    return [$driver getInst]
}

# gate or tap above, and phase
proc clock_branch {net} {
    set inverters 0
    for {set level 0} {$level < 64} {incr level} {
        set inst [driver_inst $net]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match clock_tap_* $name] || [regexp {^sg13g2_(slgcp|mux2)} $master]} {
            return [list $name [expr {$inverters % 2}]]
        }
        set function [cell_function $master]
        if {$function eq ""} {
            edit_fail "clock net [$net getName] reaches $name ($master), neither a buffer nor a clock gate or tap"
        }
        if {$function eq "inverter"} {
            incr inverters
        }
        set net [[$inst findITerm [lindex [master_pins [$inst getMaster]] 0]] getNet]
        if {$net eq "NULL"} {
            edit_fail "the input of $name is unconnected"
        }
    }
    edit_fail "clock net [$net getName] is more than 64 buffers below any clock gate or tap"
}

# insert_buffer numbers the names it is given, so the edits' buffers and nets are made in the database under the
# names that the edit file gives
proc tree_buffer {master name x y input_net rule} {
    lassign [master_pins $master] input output
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
    }
    [$inst findITerm $input] connect $input_net
    [$inst findITerm $output] connect $net
    return $net
}

proc move_pins {pins net} {
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
}

proc edit_resize {inst_name cell} {
    set inst [find_inst $inst_name]
    set old [[$inst getMaster] getName]
    set master [find_master $cell]
    set function [cell_function $old]
    if {$function eq "" || $function ne [cell_function $cell]} {
        edit_fail "$inst_name is a $old, which $cell cannot replace"
    }
    set output [$inst findITerm [lindex [master_pins [$inst getMaster]] 1]]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        edit_fail "$inst_name drives no clock net"
    }
    if {$old eq $cell} {
        edit_fail "$inst_name is a $cell already"
    }
    if {![$inst swapMaster $master]} {
        edit_fail "$old of $inst_name cannot be swapped for $cell"
    }
    puts "clock edit: $inst_name resized from $old to $cell"
}

proc edit_move {spec net_name} {
    set pin [find_pin $spec]
    set net [find_clock_net $net_name]
    set old [$pin getNet]
    if {![$pin isInputSignal] || $old eq "NULL" || [$old getSigType] ne "CLOCK"} {
        edit_fail "$spec is not a sink of a clock net"
    }
    if {$old eq $net} {
        edit_fail "$spec is on $net_name already"
    }
    lassign [clock_branch $old] old_root old_phase
    lassign [clock_branch $net] new_root new_phase
    if {$old_root ne $new_root} {
        edit_fail "[$old getName] is below $old_root and $net_name below $new_root"
    }
    if {$old_phase != $new_phase} {
        edit_fail "[$old getName] and $net_name are of opposite phase below $old_root"
    }
    set sinks [expr {[sink_count $net] + 1}]
    if {$sinks > $::max_fanout} {
        edit_fail "[[driver_inst $net] getName] would drive $sinks sinks on $net_name, over the fanout limit of $::max_fanout"
    }
    move_pins [list $pin] $net
    lappend ::emptied [$old getName]
    puts "clock edit: $spec moved from [$old getName] to $net_name below $old_root, now $sinks sinks"
}

# a tree buffer that a move left without a load, with its output net
set emptied {}
set removed {}
set removed_nets {}
proc edit_remove {inst_name} {
    set inst [find_inst $inst_name]
    set master [$inst getMaster]
    if {[cell_function [$master getName]] ne "buffer"} {
        edit_fail "$inst_name is no buffer"
    }
    lassign [master_pins $master] input output
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        edit_fail "$inst_name drives no clock net"
    }
    if {[sink_count $net] != 0} {
        edit_fail "$inst_name still drives [sink_count $net] loads on [$net getName]"
    }
    set net_name [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend ::removed $inst_name
    lappend ::removed_nets $net_name
    puts "clock edit: $inst_name removed with $net_name"
}

# trim beside the driver
proc edit_trim {net_name cell name} {
    set net [find_clock_net $net_name]
    set master [find_master $cell]
    if {[cell_function $cell] ne "buffer"} {
        edit_fail "a trim must be a buffer, $cell inverts"
    }
    new_name $name
    set loads [load_pins $net]
    if {![llength $loads]} {
        edit_fail "$net_name has no load"
    }
    set driver [driver_inst $net]
    set box [$driver getBBox]
    set pins [lmap load $loads {find_pin $load}]
    set out [tree_buffer $master $name [$box xMax] [$box yMin] $net [$net getNonDefaultRule]]
    move_pins $pins $out
    puts "clock edit: trim $name ($cell) beside [$driver getName] drives the [llength $loads] loads of $net_name on ${name}_net"
}

# sibling of the driver
proc edit_split {net_name cell name specs} {
    set net [find_clock_net $net_name]
    set master [find_master $cell]
    new_name $name
    set driver [driver_inst $net]
    set function [cell_function [[$driver getMaster] getName]]
    if {$function eq ""} {
        edit_fail "[$driver getName] that drives $net_name is not a buffer or inverter"
    }
    if {$function ne [cell_function $cell]} {
        edit_fail "$cell and the driver [$driver getName] ([[$driver getMaster] getName]) differ in phase"
    }
    set parent [[$driver findITerm [lindex [master_pins [$driver getMaster]] 0]] getNet]
    if {$parent eq "NULL" || [$parent getSigType] ne "CLOCK"} {
        edit_fail "the input of [$driver getName] is on no clock net"
    }
    set sinks [expr {[sink_count $parent] + 1}]
    if {$sinks > $::max_fanout} {
        edit_fail "[[driver_inst $parent] getName] would drive $sinks sinks on [$parent getName], over the fanout limit of $::max_fanout"
    }
    if {[llength [lsort -unique $specs]] != [llength $specs]} {
        edit_fail "a pin is listed twice"
    }
    if {[llength $specs] > $::max_fanout} {
        edit_fail "$name would drive [llength $specs] sinks, over the fanout limit of $::max_fanout"
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach spec [lsort $specs] {
        set pin [find_pin $spec]
        if {[$pin getNet] ne $net || ![$pin isInputSignal]} {
            edit_fail "$spec is not a load of $net_name"
        }
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend pins $pin
    }
    if {[llength $pins] == [sink_count $net]} {
        edit_fail "every load of $net_name would move; a trim does that"
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set out [tree_buffer $master $name $x $y $parent [$net getNonDefaultRule]]
    move_pins $pins $out
    puts [format "clock edit: split %s (%s) on %s, %d sinks there now, takes %d loads of %s at (%.2f, %.2f)" $name $cell \
        [$parent getName] $sinks [llength $pins] $net_name [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# trunk rule
set rule_names [lsort -unique [lmap net [$block getNets] {
    expr {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" ? [[$net getNonDefaultRule] getName] : [continue]}
}]]
set rule_nets {}
proc edit_rule {net_name} {
    if {[llength $::rule_names] != 1} {
        edit_fail "the clock nets carry [llength $::rule_names] non-default rules ($::rule_names), not the trunk's one"
    }
    set net [find_clock_net $net_name]
    set rule [$::block findNonDefaultRule [lindex $::rule_names 0]]
    if {[$net getNonDefaultRule] ne "NULL"} {
        edit_fail "$net_name carries [[$net getNonDefaultRule] getName] already"
    }
    $net setNonDefaultRule $rule
    lappend ::rule_nets $net_name
    puts "clock edit: $net_name takes the trunk's rule [$rule getName]"
}

# places and pins by name
proc inst_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# metal fill
set fills [$block getFills]
set fill_layers {}
foreach fill $fills {
    dict incr fill_layers [[$fill getTechLayer] getName]
    odb::dbFill_destroy $fill
}
puts "clock edit: [llength $fills] metal fill shapes removed"
foreach layer [lsort [dict keys $fill_layers]] {
    puts "clock edit:   $layer [dict get $fill_layers $layer]"
}

set places_before [inst_places $block]
set pins_before [net_pins $block]
remove_fillers

set_routing_layers -signal $place_routing_layers -clock $cts_routing_layers
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# edits in file order
foreach edit $edits {
    lassign $edit edit_number words
    set edit_text [join $words]
    puts "clock edit: line $edit_number: $edit_text"
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0] {
        resize { edit_resize {*}$arguments }
        move { edit_move {*}$arguments }
        trim { edit_trim {*}$arguments }
        split { edit_split {*}[lrange $arguments 0 2] [lrange $arguments 3 end] }
        rule { edit_rule {*}$arguments }
        remove { edit_remove {*}$arguments }
    }
}

# a move may empty a net only where a later edit removes its driver
foreach net_name [lsort -unique $emptied] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [sink_count $net] == 0} {
        flow_fail "clock edit: [[driver_inst $net] getName] is left without a load on $net_name, and no edit removes it"
    }
}

# only new and resized cells move
set locked {}
set fixed {}
foreach inst_name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $inst_name]
    set status [$inst getPlacementStatus]
    set edited [expr {![dict exists $places_before $inst_name]
        || [lindex [dict get $places_before $inst_name] 3] ne [[$inst getMaster] getName]}]
    if {!$edited && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {$edited && $status ni {PLACED UNPLACED}} {
        dict set fixed $inst_name $status
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {inst_name status} $fixed {
    [$block findInst $inst_name] setPlacementStatus $status
}

# changed nets lose their wires. The incremental global route takes only nets whose pins changed, so a net given
# the rule keeps its guides, and the detailed router draws it with the rule inside them.
set pins_after [net_pins $block]
set changed $rule_nets
dict for {net_name terms} $pins_after {
    if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $terms} {
        lappend changed $net_name
    }
}
set changed [lsort -unique $changed]
foreach net_name $changed {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/clock_edit_congestion.rpt

filler_placement $route_fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/clock_edit_check.txt} message]} {
    flow_fail "clock edit: cells are not legal ($message), see $reports/clock_edit_check.txt"
}

# moved cells by name, fill cells included
set places_after [inst_places $block]
set moved {}
foreach inst_name [lsort [dict keys $places_before]] {
    if {![dict exists $places_after $inst_name]} continue
    lassign [dict get $places_before $inst_name] x0 y0 orient0 master
    lassign [dict get $places_after $inst_name] x1 y1 orient1
    if {$x0 == $x1 && $y0 == $y1 && $orient0 eq $orient1} continue
    lappend moved [format "%s %s %.3f %.3f %s -> %.3f %.3f %s" $inst_name $master \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $orient0 \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $orient1]
}
set stream [open $reports/clock_edit_moved.txt w]
puts $stream "cells moved [llength $moved]"
foreach line $moved {
    puts $stream $line
}
close $stream

write_db $::env(ECO1_OUTPUT)
set stream [open $::env(ECO1_NETS) w]
puts $stream [join $changed "\n"]
close $stream
# removed nets, which the held-wire comparison frees
set stream [open [file rootname $::env(ECO1_NETS)].removed w]
puts $stream [join [lsort $removed_nets] "\n"]
close $stream

set added [lsort [lmap name [dict keys $places_after] {expr {[dict exists $places_before $name] ? [continue] : $name}}]]
set gone [lsort [lmap name [dict keys $places_before] {expr {[dict exists $places_after $name] ? [continue] : $name}}]]
set new_cells [lmap name $added {expr {[lindex [dict get $places_after $name] 3] in $route_fill_cells ? [continue] : $name}}]
set resized [lmap name [lsort [dict keys $places_before]] {
    if {![dict exists $places_after $name]} continue
    set old [lindex [dict get $places_before $name] 3]
    set new [lindex [dict get $places_after $name] 3]
    expr {$old eq $new ? [continue] : "$name $old -> $new"}
}]
set stream [open $reports/clock_edit.txt w]
puts $stream "metal fill removed [llength $fills]"
puts $stream "edits [llength $edits]"
puts $stream "cells added [llength $new_cells], fill cells added [expr {[llength $added] - [llength $new_cells]}]"
puts $stream "cells removed [llength $gone]"
puts $stream "cells moved [llength $moved]"
puts $stream "cells of another master [llength $resized]"
puts $stream "nets changed [llength $changed]"
foreach line $resized {
    puts $stream "master $line"
}
foreach name $new_cells {
    puts $stream "added $name"
}
foreach name $gone {
    puts $stream "removed $name [lindex [dict get $places_before $name] 3]"
}
close $stream
puts [exec cat $reports/clock_edit.txt]

stage_done "clock edit" $started
