source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
set_thread_count 2

set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
file mkdir $views
if {![file exists $database]} {
    flow_fail "views: no database $database"
}

# the LEF abstract against the database: outline, and every pin with its layer and rectangles
proc lef_pins {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
        flow_fail "views: $file has no SIZE"
    }
    set pins {}
    set name ""
    set layer ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            dict set pins $name use SIGNAL
            dict set pins $name shapes {}
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
            set name ""
        } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
            dict set pins $name use $use
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            continue
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict with pins $name {
                lappend shapes [format "%s %.3f %.3f %.3f %.3f" $layer $x1 $y1 $x2 $y2]
            }
        } elseif {[regexp {^\s*(POLYGON|VIA)\s} $line]} {
            flow_fail "views: $file draws pin $name with a shape this check cannot read: [string trim $line]"
        }
    }
    return [list $width $height $pins]
}

proc check_abstract {file report} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [lef_pins $file] width height pins
    set misses {}
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
        lappend misses "outline $width x $height um, the die is $die_width x $die_height um"
    }
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                    [ord::dbu_to_microns [expr {[$box xMin] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$box yMin] - [$die yMin]}]] \
                    [ord::dbu_to_microns [expr {[$box xMax] - [$die xMin]}]] [ord::dbu_to_microns [expr {[$box yMax] - [$die yMin]}]]]
            }
        }
        if {![dict exists $pins $name]} {
            lappend misses "no pin $name"
            continue
        }
        set use [dict get $pins $name use]
        set type [$bterm getSigType]
        if {$type in {POWER GROUND} && $use ne $type || $type ni {POWER GROUND} && $use in {POWER GROUND}} {
            lappend misses "pin $name is USE $use, the database has $type"
        }
        if {$type in {POWER GROUND}} {
            foreach shape [dict get $pins $name shapes] {
                if {[lindex $shape 0] ne $::pdn_strap_layer} {
                    lappend misses "supply pin $name has a shape on [lindex $shape 0]"
                    break
                }
            }
        }
        if {![llength $shapes]} {
            lappend misses "port $name has no pin shape in the database"
        } elseif {[lsort $shapes] ne [lsort [dict get $pins $name shapes]]} {
            lappend misses "pin $name: [llength [dict get $pins $name shapes]] shapes in the LEF, [llength $shapes] in the database, first LEF [lindex [lsort [dict get $pins $name shapes]] 0], first database [lindex [lsort $shapes] 0]"
        }
        dict unset pins $name
        incr checked
    }
    foreach name [dict keys $pins] {
        lappend misses "pin $name is not a port of the database"
    }
    foreach net {VDD VSS} {
        if {[$block findBTerm $net] eq "NULL"} {
            lappend misses "the database has no supply port $net"
        }
    }
    set stream [open $report w]
    puts $stream "abstract $file"
    puts $stream "outline $width x $height um, die $die_width x $die_height um"
    puts $stream "pins checked $checked"
    foreach miss $misses {
        puts $stream "miss $miss"
    }
    close $stream
    if {[llength $misses]} {
        flow_fail "views: [llength $misses] abstract misses, the first [lrange $misses 0 2], see $report"
    }
    puts "views: abstract $width x $height um, $checked pins where the database has them"
}

# abstract and netlist, the same at every corner
if {$corner eq "abstract"} {
    read_db $database
    set abstract $views/mlfr_core.lef
    if {[info exists ::env(VIEWS_CHECK_LEF)]} {
        set abstract $::env(VIEWS_CHECK_LEF)
    } else {
        write_abstract_lef $abstract
        write_verilog $views/mlfr_core.v
    }
    check_abstract $abstract $views/abstract_check.txt
    exit 0
}

if {$corner ni {slow typical fast}} {
    flow_fail "views: VIEWS_CORNER is $corner, not slow, typical, fast or abstract"
}
read_views $core_macros $corner
read_db $database

# parasitics: the corner's SPEF, or in development the placement estimate
set parasitics $::env(VIEWS_PARASITICS)
if {$parasitics eq "placement"} {
    source $kit_platform/setRC.tcl
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    flow_fail "views: no parasitics $parasitics"
}
puts "views: $corner corner, $database, parasitics $parasitics"

# clocks as built, unless the database has no tree yet
set clocks [expr {[info exists ::env(VIEWS_CLOCKS)] ? $::env(VIEWS_CLOCKS) : "propagated"}]
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : "constraints/mlfr_core.views.sdc"}]
read_constraints $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set model $views/mlfr_core_$corner.lib
write_timing_model -library_name mlfr_core_$corner -cell_name mlfr_core $model

# the model against the ports: clock ports carry their tree, timed inputs their setup and hold, outputs an arc
proc model_arcs {file} {
    set stream [open $file]
    set arcs {}
    set pin ""
    set related ""
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            dict set arcs $pin {}
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            continue
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type] && $pin ne ""} {
            dict lappend arcs $pin [list $type $related]
        }
    }
    close $stream
    return $arcs
}

proc check_model {file report no_hold} {
    set arcs [model_arcs $file]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source direction] eq "input"} {
                lappend clock_ports [get_full_name $source]
            }
        }
    }
    set misses {}
    set lines {}
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        if {![dict exists $arcs $port]} {
            lappend misses "port $port is not in the model"
            continue
        }
        set types {}
        set related {}
        foreach arc [dict get $arcs $port] {
            lassign $arc type pin
            lappend types $type
            if {$pin ne ""} {
                lappend related $pin
            }
        }
        set types [lsort -unique $types]
        set related [lsort -unique $related]
        set direction [get_property [get_ports $port] direction]
        set value [sta::pin_case_logic_value [sta::find_pin $port]]
        lappend lines [format "%-12s %-6s %-5s %-60s %s" $port $direction $value $types $related]
        foreach pin $related {
            if {$pin ni $clock_ports} {
                lappend misses "$port is related to $pin, which is no clock port"
            }
        }
        if {$direction in {power ground}} {
            if {[llength $types]} {
                lappend misses "supply port $port has arcs $types"
            }
        } elseif {$port in $clock_ports} {
            foreach type {min_clock_tree_path max_clock_tree_path} {
                if {$type ni $types} {
                    lappend misses "clock port $port has no $type"
                }
            }
        } elseif {$value in {0 1}} {
            if {[llength $types]} {
                lappend misses "$port is held at $value but has arcs $types"
            }
        } elseif {$direction eq "input"} {
            if {![llength [lsearch -all -glob $types setup_*]]} {
                lappend misses "input $port has no setup arc"
            }
            if {$port ni $no_hold && ![llength [lsearch -all -glob $types hold_*]]} {
                lappend misses "input $port has no hold arc"
            }
        } elseif {![llength $types]} {
            lappend misses "output $port has no arc"
        }
        dict unset arcs $port
    }
    foreach pin [dict keys $arcs] {
        if {[llength [dict get $arcs $pin]]} {
            lappend misses "model pin $pin with arcs is not a port"
        }
    }
    set stream [open $report w]
    puts $stream "model $file"
    puts $stream [format "%-12s %-6s %-5s %-60s %s" port dir case arcs related]
    puts $stream [join $lines "\n"]
    foreach miss $misses {
        puts $stream "miss $miss"
    }
    close $stream
    if {[llength $misses]} {
        flow_fail "views: [llength $misses] model misses, the first [lrange $misses 0 2], see $report"
    }
    puts "views: model $file has the arcs of [llength $lines] ports"
}

# the constraints cut the hold check from the asynchronous reset
check_model $model $views/model_check_$corner.txt {rst_n}
