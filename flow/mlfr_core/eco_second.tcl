# The routed ECO's later rounds, sourced by every repair session of eco_repair.tcl and used by the later rounds'
# "second" and "sizing" sessions. A round works on the database of the round before with that database's
# extracted wires, so that what it repairs is what the route before it drew:
# in run r23 the first round estimated -0.143 ns of slow setup before its route and -0.781 ns once routed and
# extracted, and sizing alone on the extracted database read +0.021 ns in a trial.
# Its edits, in order: a buffer at each input port that reaches logic directly, the clock pin of a port register
# whose clock arrives far from its port group's mean moved to a leaf net of that group nearer the mean, a buffer
# on each net that breaks a slew or capacitance limit, placed by geometry, and then sizing and pin swaps.

proc lib_cell_of {inst} {
    return [get_lib_cells -quiet */[[$inst getMaster] getName]]
}

# a cell of the kit whose Liberty function is a plain buffer: buffers and delay cells
proc is_buffer_inst {inst} {
    set cell [lib_cell_of $inst]
    if {$cell eq ""} {
        return 0
    }
    return [get_property [lindex $cell 0] is_buffer]
}

# the centre of an instance's or a pin's box
proc box_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point inside the core, a cell's width from its edges
proc inside_core {x y} {
    set core [$::block getCoreArea]
    set gap [expr {round(10.0 * [$::block getDbUnitsPerMicron])}]
    return [list [expr {max([$core xMin] + $gap, min($x, [$core xMax] - $gap))}] \
                 [expr {max([$core yMin] + $gap, min($y, [$core yMax] - $gap))}]]
}

# insert_buffer may number the names it is given, so the buffer is found as the first load pin's new driver
proc buffer_loads {cell loads name x y} {
    set first [lindex $loads 0]
    puts "eco second: $name before [llength $loads] loads, the first $first"
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net
    lassign [split $first /] inst_name pin_name
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
        flow_fail "eco second: no buffer in front of $first after insert_buffer"
    }
    set buffer [$driver getInst]
    lassign [inside_core $x $y] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# repair_antennas names its next diode ANTENNA_ with the count of antenna cells plus one, and stops on a name
# that is taken (run r25's second round: a segmentation fault in its diode placement, with 480 diodes numbered up
# to 481 after one was removed). The diode with the highest number therefore takes the name of a removed one.
proc close_diode_gap {freed stream} {
    if {![regexp {^ANTENNA_(\d+)$} $freed -> freed_index]} return
    set last ""
    set last_index 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::eco_diode_cell && [regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]
            && $index > $last_index} {
            set last $inst
            set last_index $index
        }
    }
    if {$last_index > $freed_index} {
        puts $stream "electrical: antenna diode ANTENNA_$last_index is renamed $freed"
        $last rename $freed
    }
}

# the signal load pins of a net by name, antenna diodes aside
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::eco_diode_cell} continue
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return $loads
}

# 1. a buffer at each input port whose net reaches a cell that is not a buffer: sign-off's electrical check wants a
# buffer or pad at each port that switches. In r23 scan_in[1] went straight to the first flop of chain 1, because
# the ports were buffered before the chains were stitched.
proc port_buffers {stream} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set added {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $sources} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] getName] ne $::eco_diode_cell && ![is_buffer_inst $inst]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set loads [load_pins $net]
        set port [$bterm getName]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set name eco_port_[string map {[ _ ] {}} $port]
        set buffer [buffer_loads $::eco_port_buffer $loads $name [$box xMin] [$box yMin]]
        lappend added [$buffer getName]
        puts $stream "port buffer [$buffer getName] at $port for [llength $loads] loads"
    }
    return $added
}

# the registers on port paths: those whose output reaches an output port, and those whose D input an input port
# reaches, through buffers and delay cells alone; grouped by the clock of the port's delay
proc port_registers {} {
    set groups {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set registers {}
        if {[$bterm getIoType] eq "OUTPUT"} {
            set driver [$net getFirstOutput]
            while {$driver ne "NULL"} {
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend registers $inst
                    break
                }
                if {![is_buffer_inst $inst]} break
                set input "NULL"
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        set input $iterm
                    }
                }
                if {$input eq "NULL" || [$input getNet] eq "NULL"} break
                set driver [[$input getNet] getFirstOutput]
            }
        } elseif {[$bterm getIoType] eq "INPUT"} {
            set nets [list $net]
            set seen {}
            while {[llength $nets] && [llength $seen] < 64} {
                set next {}
                foreach n $nets {
                    lappend seen $n
                    foreach iterm [$n getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set inst [$iterm getInst]
                        if {[[$inst getMaster] isSequential]} {
                            if {[[$iterm getMTerm] getName] eq "D"} {
                                lappend registers $inst
                            }
                        } elseif {[is_buffer_inst $inst]} {
                            foreach out [$inst getITerms] {
                                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                    lappend next [$out getNet]
                                }
                            }
                        }
                    }
                }
                set nets $next
            }
        } else {
            continue
        }
        if {![llength $registers]} continue
        foreach inst $registers {
            set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
            if {$clock_pin eq ""} continue
            set clock_names [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
            if {[llength $clock_names] != 1} continue
            dict lappend groups [lindex $clock_names 0] $inst
        }
    }
    dict for {clock insts} $groups {
        dict set groups $clock [lsort -unique $insts]
    }
    return $groups
}

proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# 2. a port register whose clock arrives more than eco_port_skew_target from the mean of its clock's port
# registers has its clock pin moved to the leaf net of a register of the same group that lies within
# eco_port_skew_reach of it and arrives nearest the mean. A buffer left with no load is removed. In r23 the
# egress port registers sat together, but eg_data[7]'s clock came through two split buffers of the egress leaf
# tree 540 um apart, at 3.32 ns against a mean of 2.66 ns.
proc port_register_clocks {stream} {
    set dbu [$::block getDbUnitsPerMicron]
    set removed {}
    set moved 0
    dict for {clock insts} [port_registers] {
        if {[llength $insts] < 2} continue
        set arrivals {}
        foreach inst $insts {
            dict set arrivals [$inst getName] [clock_arrival $inst]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        puts $stream [format "port registers of %s: %d, clock arrival mean %.3f ns" $clock [llength $insts] $mean]
        foreach inst $insts {
            set arrival [dict get $arrivals [$inst getName]]
            if {abs($arrival - $mean) <= $::eco_port_skew_target} continue
            lassign [box_centre $inst] x y
            set best ""
            set best_offset 1e9
            foreach other $insts {
                set offset [expr {abs([dict get $arrivals [$other getName]] - $mean)}]
                if {$other eq $inst || $offset > $::eco_port_skew_target / 2.0} continue
                set net [[$other findITerm CLK] getNet]
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                lassign [box_centre [$driver getInst]] dx dy
                if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > $::eco_port_skew_reach} continue
                if {$offset < $best_offset} {
                    set best $net
                    set best_offset $offset
                }
            }
            if {$best eq ""} {
                puts $stream [format "  %s at %.3f ns: no leaf net of its group within %.0f um arrives near the mean" \
                    [$inst getName] $arrival $::eco_port_skew_reach]
                continue
            }
            set clock_pin [$inst findITerm CLK]
            set old [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $best
            incr moved
            puts $stream [format "  %s at %.3f ns: clock pin moved from %s to %s" [$inst getName] $arrival \
                [$old getName] [$best getName]]
            # buffers that now drive nothing go, up the tree while one is left without a load
            while {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
                set driver [$old getFirstOutput]
                if {$driver eq "NULL"} break
                set buffer [$driver getInst]
                if {![is_buffer_inst $buffer]} break
                set input [$buffer findITerm A]
                set up [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                lappend removed [$buffer getName]
                puts $stream "  [$buffer getName] drives nothing now and is removed"
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $old
                set old $up
            }
        }
    }
    return [list $moved $removed]
}

# 3. a buffer on each net that breaks a slew or capacitance limit at slow. Where an SRAM drives the net, the buffer
# stands in front of the SRAM's pin, outside the SRAM, and takes every load, so that the SRAM drives a short stub;
# where the slew breaks at an SRAM's input, a buffer stands in front of that pin and drives it alone; where a cell's
# output breaks its capacitance or slew limit, the buffer stands beside the cell and takes every load, so that the
# cell drives a stub and the buffer the long wire. A first version put the buffer at the midpoint between driver
# and loads: on r23's eco.odb those points lay inside the SRAM column, legalisation took the buffers to a channel
# beside the loads, and one nor2_2 then drove 1.0 pF round the column (slow setup -3.52 ns, run r24's first try).
proc macro_front {iterm} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [box_centre $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gap [expr {round($::eco_pin_offset * $dbu)}]
    set edges [list \
        [list [expr {abs($y - [$box yMax])}] $x [expr {[$box yMax] + $gap}]] \
        [list [expr {abs($y - [$box yMin])}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {abs($x - [$box xMax])}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {abs($x - [$box xMin])}] [expr {[$box xMin] - $gap}] $y]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# violating pins by net, each with its check: the database's net name, with its escaped brackets
proc electrical_nets {} {
    set nets {}
    foreach check {max_slew max_capacitance} {
        sta::with_output_to_variable text [list report_check_types -$check -violators]
        foreach line [split $text "\n"] {
            if {[string first VIOLATED $line] < 0} continue
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin_name]} {
                flow_fail "eco second: a line of report_check_types -$check does not read: $line"
            }
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                if {[get_ports -quiet $pin_name] ne ""} {
                    puts "eco second: port $pin_name breaks $check; its pad budget and load are the interface's"
                    continue
                }
                flow_fail "eco second: violator $pin_name of report_check_types is neither a pin nor a port"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set db_pin [sta::sta_to_db_pin $pin]
            dict lappend nets [[sta::sta_to_db_net $net] getName] [list $check $db_pin]
        }
    }
    return $nets
}

proc electrical_buffers {stream} {
    set dbu [$::block getDbUnitsPerMicron]
    set added {}
    set index 0
    dict for {net_name violations} [electrical_nets] {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            flow_fail "eco second: net $net_name is not in the database"
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts $stream "electrical: $net_name is a clock net, left to the tree"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![llength [load_pins $net]]} {
            flow_fail "eco second: net $net_name has no cell driver or no load"
        }
        set driver_inst [$driver getInst]
        set macro_loads {}
        set at_driver 0
        foreach violation [lsort -unique $violations] {
            lassign $violation check iterm
            if {$iterm eq $driver} {
                set at_driver 1
            } elseif {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macro_loads $iterm
            } else {
                # a cell's input over its slew limit: the driver's side of the net is the cause
                set at_driver 1
            }
        }
        # the net's antenna diodes go: left on the driver's side, one kept a wire across the SRAM column to the
        # stub (run r24's second round: a register's output still drove 0.32 pF to a diode 820 um away); the
        # antenna rounds after the route give the new nets the diodes they need
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::eco_diode_cell} {
                lappend diodes [$iterm getInst]
            }
        }
        foreach diode $diodes {
            set freed [$diode getName]
            puts $stream "electrical: $net_name loses its antenna diode $freed"
            odb::dbInst_destroy $diode
            close_diode_gap $freed $stream
        }
        set plan {}
        if {[[$driver_inst getMaster] isBlock]} {
            lappend plan [list [load_pins $net] {*}[macro_front $driver] "in front of the SRAM's output"]
        } else {
            foreach iterm [lsort -unique $macro_loads] {
                lappend plan [list [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
                    {*}[macro_front $iterm] "in front of the SRAM's input"]
            }
            if {$at_driver} {
                lassign [box_centre $driver_inst] dx dy
                lappend plan [list {} $dx $dy "beside the driver"]
            }
        }
        foreach step $plan {
            lassign $step loads px py where
            # the driver's buffer takes the loads that are left once the SRAM pins have their own
            if {![llength $loads]} {
                set loads [load_pins $net]
            }
            set buffer [buffer_loads $::eco_electrical_buffer $loads eco_electrical_$index $px $py]
            incr index
            lappend added [$buffer getName]
            puts $stream [format "electrical: %s (%d loads) gets %s %s, at %.1f %.1f um" $net_name [llength $loads] \
                [$buffer getName] $where [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
        }
    }
    return $added
}

# 4. useful skew, in the second round's last sizing session: a register whose D input keeps less than
# eco_skew_margin of setup slack after sizing gets its clock later by buffers in front of its clock pin, where the paths that it launches keep the
# room and none of its inputs loses its hold. Registers on one leaf net share the buffers. On r24's first
# routed second round the misses that sizing left (-0.22 ns at worst) ended at registers clocked 0.2 to 0.4 ns
# before their launching registers, whose own outputs kept 4.9 to 7.1 ns of setup slack.
# The hold guard takes the fast sessions' hold slack per pin (the files they write) and this session's own.
proc read_hold_files {files} {
    set slack {}
    foreach file $files {
        if {![file exists $file]} {
            flow_fail "eco second: $file is missing; the fast hold sessions write it"
        }
        set list [open $file]
        foreach line [split [string trim [read $list]] "\n"] {
            if {$line eq ""} continue
            if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
                flow_fail "eco second: a line of $file does not read: $line"
            }
            lassign $line pin value
            if {![dict exists $slack $pin] || $value < [dict get $slack $pin]} {
                dict set slack $pin $value
            }
        }
        close $list
    }
    return $slack
}

proc useful_skew {stream hold_files} {
    set fast_hold [read_hold_files $hold_files]
    # registers with a setup miss at D, grouped by their clock net
    set groups {}
    set needs {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                     -slack_max $::eco_skew_margin] {
        set pin [get_property $end endpoint]
        set pin_name [get_full_name $pin]
        if {[string first / $pin_name] < 0} continue
        set db_pin [sta::sta_to_db_pin $pin]
        set inst [$db_pin getInst]
        if {![[$inst getMaster] isSequential] || [[$db_pin getMTerm] getName] ne "D"} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict lappend groups [[$clock_pin getNet] getName] $inst
        dict set needs [$inst getName] [expr {$::eco_skew_margin - [get_property $end slack]}]
    }
    set buffered 0
    set inserted 0
    dict for {net_name insts} $groups {
        set need 0.0
        set room 1e9
        set hold_room 1e9
        set pins {}
        foreach inst $insts {
            set need [expr {max($need, [dict get $needs [$inst getName]])}]
            set name [$inst getName]
            set output [get_pins -quiet "$name/Q"]
            if {$output ne ""} {
                set room [expr {min($room, [get_property $output slack_max])}]
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
                set pin_name "$name/[[$iterm getMTerm] getName]"
                set sta_pin [get_pins -quiet $pin_name]
                if {$sta_pin eq ""} continue
                set slow [get_property $sta_pin slack_min]
                if {![string is double -strict $slow]} {
                    flow_fail "eco second: hold slack at $pin_name does not read: $slow"
                }
                set full_name [get_full_name $sta_pin]
                set fast [expr {[dict exists $fast_hold $full_name] ? [dict get $fast_hold $full_name] : $::eco_hold_listed}]
                set hold_room [expr {min($hold_room, $slow / $::eco_skew_buffer_slow_delay, $fast / $::eco_skew_buffer_fast_delay)}]
            }
            lappend pins "$name/CLK"
        }
        set count [expr {int(ceil($need / $::eco_skew_buffer_slow_delay))}]
        set setup_room [expr {int(floor(($room - $::eco_skew_reserve) / $::eco_skew_buffer_slow_delay))}]
        set hold_count [expr {int(floor($hold_room - $::eco_skew_hold_reserve))}]
        set allowed [expr {min($count, $setup_room, $hold_count, $::eco_skew_max_buffers)}]
        if {$allowed < $count} {
            puts $stream [format "skew: %s (%d registers) needs %d buffers for %.3f ns; launch room %.3f ns, hold room %.2f buffers: %s" \
                $net_name [llength $insts] $count $need $room $hold_room \
                [expr {$allowed > 0 ? "gets $allowed" : "left"}]]
        }
        if {$allowed <= 0} continue
        lassign {0 0} sx sy
        foreach inst $insts {
            lassign [box_centre $inst] x y
            incr sx $x
            incr sy $y
        }
        set px [expr {$sx / [llength $insts]}]
        set py [expr {$sy / [llength $insts]}]
        for {set k 0} {$k < $allowed} {incr k} {
            buffer_loads $::eco_skew_buffer $pins eco_skew_${buffered}_$k $px $py
            incr inserted
        }
        incr buffered
        puts $stream [format "skew: %s, %d registers (%s), %d buffers for %.3f ns" $net_name [llength $insts] \
            [[lindex $insts 0] getName] $allowed $need]
    }
    return [list $buffered $inserted]
}
