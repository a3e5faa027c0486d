# detailed routing on a routed block, shared by the routed ECO (eco.tcl) and the SRAM-pin stage (eco_pins.tcl)

# The clock trunk keeps its wires through such a route. In r22 the ECO's detailed route, with every clock net's wire
# as it was in eco_hold.odb, rerouted the trunk and left six trunk nets open. The router neither rips up nor
# rewrites a net whose wire is encoded as FIXED, so each trunk net (the clock nets with the trunk's non-default
# rule) that still has its wire is encoded again as FIXED before the route and as ROUTED after it, and its wire
# must come out of the route unchanged. The leaf nets stay free: held as well on r22's ECO database (5172 clock
# nets), they kept their Metal2 wires over pins of cells that the repair sessions had moved, and the route ended
# with 10 shorts between held leaf nets and signal nets.

# a wire's opcode stream with its data, without the wire-type bits of its path opcodes
proc wire_stream {wire} {
    set stream {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        lappend stream [expr {[$wire getOpcode $i] & 0x9f}] [$wire getData $i]
    }
    return $stream
}

# a wire as a list of encoder steps. A patch rectangle's four offsets come from the opcode stream, since the
# decoder's getRect has no Tcl binding (opcode 14, its offsets in the data of that entry and the next three).
proc wire_steps {wire} {
    set rects {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    set rect 0
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
        switch $op {
            0 { lappend steps [list path [$decoder getLayer]] }
            1 { lappend steps [list path [$decoder getJunctionValue]] }
            4 { lappend steps [list point {*}[$decoder getPoint]] }
            5 { lappend steps [list point_ext {*}[$decoder getPoint_ext]] }
            6 { lappend steps [list via [$decoder getVia]] }
            7 { lappend steps [list tech_via [$decoder getTechVia]] }
            8 { lappend steps [list rect {*}[lindex $rects $rect]]; incr rect }
            9 { lappend steps [list iterm [$decoder getITerm]] }
            10 { lappend steps [list bterm [$decoder getBTerm]] }
            11 { lappend steps [list rule [$decoder getRule]] }
            default {
                rename $decoder ""
                flow_fail "route: the wire of [[$wire getNet] getName] has opcode $op, which cannot be encoded again"
            }
        }
    }
    rename $decoder ""
    if {$rect != [llength $rects]} {
        flow_fail "route: the wire of [[$wire getNet] getName] has [llength $rects] patch rectangles, the decoder $rect"
    }
    return $steps
}

# a net's wire written from encoder steps, every path with the given type (FIXED or ROUTED)
proc encode_wire {net steps type} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    for {set i 0} {$i < [llength $steps]} {incr i} {
        set step [lindex $steps $i]
        set next [lindex $steps [expr {$i + 1}]]
        switch [lindex $step 0] {
            path {
                if {[lindex $next 0] eq "rule"} {
                    $encoder newPath [lindex $step 1] $type [lindex $next 1]
                    incr i
                } else {
                    $encoder newPath [lindex $step 1] $type
                }
            }
            point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
            point_ext { $encoder addPoint [lindex $step 1] [lindex $step 2] [lindex $step 3] }
            via { $encoder addVia [lindex $step 1] }
            tech_via { $encoder addTechVia [lindex $step 1] }
            rect { $encoder addRect {*}[lrange $step 1 4] }
            iterm { $encoder addITerm [lindex $step 1] }
            bterm { $encoder addBTerm [lindex $step 1] }
            rule { flow_fail "route: the wire of [$net getName] has a rule without its path" }
        }
    }
    $encoder end
    rename $encoder ""
}

# the same wire encoded again with every path of the given type
proc set_wire_type {net type} {
    set stream [wire_stream [$net getWire]]
    encode_wire $net [wire_steps [$net getWire]] $type
    if {[wire_stream [$net getWire]] ne $stream} {
        flow_fail "route: the wire of [$net getName] changed when it was encoded as $type"
    }
}

# the trunk nets that have wires: the clock nets with the trunk's non-default rule
proc trunk_nets {} {
    global block
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# the trunk nets' wires as encoder steps and streams, to be put back after a diode round
proc save_trunk_wires {} {
    set saved {}
    foreach net [trunk_nets] {
        dict set saved [$net getName] [list [wire_steps [$net getWire]] [wire_stream [$net getWire]]]
    }
    return $saved
}

# repair_antennas took the wire of a trunk net that it gave no diode in run r23's routed ECO (clock_rib_1_net),
# and the router's new wire for it came out without pin connections in the extraction (a SPEF net with an empty
# CONN section, which no reader takes). Each trunk wire that the diode step took or changed is put back as it was,
# unless the net got a diode.
proc restore_trunk_wires {saved diode_nets} {
    global block
    set restored {}
    dict for {name wire} $saved {
        if {$name in $diode_nets} {
            continue
        }
        lassign $wire steps stream
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "route: trunk net $name is gone after the diode step"
        }
        if {[$net getWire] eq "NULL"} {
            puts "route: the diode step took the wire of trunk net $name"
        } elseif {[wire_stream [$net getWire]] ne $stream} {
            puts "route: the diode step changed the wire of trunk net $name"
        } else {
            continue
        }
        if {[$net getNonDefaultRule] eq "NULL"} {
            flow_fail "route: the diode step took the non-default rule of trunk net $name"
        }
        encode_wire $net $steps ROUTED
        if {[wire_stream [$net getWire]] ne $stream} {
            flow_fail "route: the trunk wire of $name could not be put back as it was"
        }
        lappend restored $name
    }
    if {[llength $restored]} {
        puts "route: [llength $restored] trunk wires put back after the diode step ($restored)"
    }
}

# the trunk nets with wires, less the given nets, are held: returns each held net with its wire's stream
proc hold_clock_wires {free} {
    set held {}
    foreach net [trunk_nets] {
        if {[$net getName] in $free} {
            continue
        }
        dict set held [$net getName] [wire_stream [$net getWire]]
        set_wire_type $net FIXED
    }
    if {![dict size $held]} {
        flow_fail "route: no trunk net to hold through the route"
    }
    return $held
}

proc release_clock_wires {held log} {
    global block
    set moved {}
    dict for {name stream} $held {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            lappend moved $name
            continue
        }
        set_wire_type $net ROUTED
        if {[wire_stream [$net getWire]] ne $stream} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        flow_fail "route: [llength $moved] held trunk nets came out of the route changed ([lrange $moved 0 9]), see $log"
    }
    puts "route: [dict size $held] trunk nets held through the route, unchanged"
}

# the router can stop with DRT-1231 on a pin without an access point, on a net that no session touched.
# Those nets lose their wires as well and the router runs again. In r21 it stopped three times in a row on the
# address pins of one data SRAM, one pin each time, so a pin of an SRAM takes the wires of all the nets on that
# SRAM's signal pins with it, and the router gets five attempts.
# free: trunk nets that the route may change (those that an antenna round gives a diode)
proc route_changed {arguments log {free {}}} {
    global block
    for {set attempt 1} {1} {incr attempt} {
        set held [hold_clock_wires $free]
        set failed [catch {tee -file $log [list detailed_route {*}$arguments]} message]
        release_clock_wires $held $log
        if {!$failed} {
            return
        }
        set stream [open $log]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
        close $stream
        if {$message ne "DRT-1231" || ![llength $pins] || $attempt >= 5} {
            flow_fail "eco: detailed route stopped ($message) at attempt $attempt, see $log"
        }
        foreach {match pin} $pins {
            set term [$block findITerm [string map {\\ {}} $pin]]
            set net [expr {$term eq "NULL" ? [$block findNet [string map {PIN/ {}} $pin]] : [$term getNet]}]
            if {$net eq "NULL"} {
                flow_fail "eco: no net found for $pin without access, see $log"
            }
            set nets [list $net]
            if {$term ne "NULL" && [[[$term getInst] getMaster] isBlock]} {
                foreach other [[$term getInst] getITerms] {
                    set other_net [$other getNet]
                    if {$other_net ne "NULL" && ![$other_net isSpecial] && $other_net ni $nets} {
                        lappend nets $other_net
                    }
                }
            }
            puts "eco: $pin has no access point, [llength $nets] nets are routed again, [$net getName] first"
            foreach net $nets {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
}

# the named nets that have wires lose them, so that the next detailed route takes them from their guides; returns
# the names of the nets it unrouted
proc unroute_nets {names} {
    global block
    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend unrouted $name
        }
    }
    return $unrouted
}

# the signal nets that a detailed router's report lists with violations
proc violating_nets {report} {
    set nets {}
    set stream [open $report]
    foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $stream]] {
        if {$net_name ni {VDD VSS} && $net_name ni $nets} {
            lappend nets $net_name
        }
    }
    close $stream
    return $nets
}

# rerouted long nets can break antenna rules again. The fill comes out while the diodes are placed, as in drt.tcl.
# prefix names the rounds' reports and logs
proc antenna_rounds {rounds prefix arguments} {
    global reports route_fill_cells
    for {set round 0} {$round < $rounds} {incr round} {
        set report $reports/${prefix}_antennas_$round.txt
        if {![check_antennas -report_file $report]} break
        set stream [open $report]
        set diode_nets [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $stream]] {set name}]
        close $stream
        set trunk [save_trunk_wires]
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1
        filler_placement $route_fill_cells
        global_connect
        restore_trunk_wires $trunk $diode_nets
        route_changed $arguments $reports/${prefix}_route_antennas_$round.log $diode_nets
    }
    check_antennas -report_file $reports/${prefix}_antennas.txt
}
