# detailed routing on a routed block, shared by the routed ECO (eco.tcl) and the SRAM-pin stage (eco_pins.tcl)

# the router can stop with DRT-1231 on a pin without an access point, on a net that no session touched.
# Those nets lose their wires as well and the router runs again. In r21 it stopped three times in a row on the
# address pins of one data SRAM, one pin each time, so a pin of an SRAM takes the wires of all the nets on that
# SRAM's signal pins with it, and the router gets five attempts.
proc route_changed {arguments log} {
    global block
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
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
        if {![check_antennas -report_file $reports/${prefix}_antennas_$round.txt]} break
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1
        filler_placement $route_fill_cells
        global_connect
        route_changed $arguments $reports/${prefix}_route_antennas_$round.log
    }
    check_antennas -report_file $reports/${prefix}_antennas.txt
}
