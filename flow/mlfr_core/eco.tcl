source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/settings_route.tcl
source flow/mlfr_core/settings_eco.tcl
set started [clock seconds]
set_thread_count $eco_route_threads

# one detailed routing pass serves all repair sessions. The router took 42 minutes at four threads for four
# iterations on r08's routed block, however small the change, so the sessions only legalise their cells, route
# the changed nets globally and list them.
read_views $core_macros slow
read_checkpoint $build/eco_hold.odb $design
set_routing_layers -signal $place_routing_layers
set block [ord::get_db_block]

set list [open $build/eco_hold.nets]
set changed [lsearch -all -inline -not [split [read $list] "\n"] ""]
close $list

# nets that the detailed router left with violations lose their wires and are routed again from their guides
# (r22: one write-data net of u_data_2 shorted to the SRAM's Metal4 supply pins through two antenna rounds)
set violating {}
if {[file exists $reports/drt_drc.rpt]} {
    set stream [open $reports/drt_drc.rpt]
    foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $stream]] {
        if {$net_name ni {VDD VSS} && $net_name ni $violating} {
            lappend violating $net_name
        }
    }
    close $stream
}
foreach net_name $violating {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: $net_name had router violations and is routed again"
    }
}

# filler before routing, so that the router sees the rows closed, as at global route
filler_placement $route_fill_cells
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/eco_check.txt} message]} {
    flow_fail "eco: cells are not legal ($message), see $reports/eco_check.txt"
}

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

set route_arguments [list -output_drc $reports/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
route_changed $route_arguments $reports/eco_route.log

# rerouted long nets can break antenna rules again. The fill comes out while the diodes are placed, as in drt.tcl.
for {set round 0} {$round < $route_antenna_rounds} {incr round} {
    if {![check_antennas -report_file $reports/eco_antennas_$round.txt]} break
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $route_fill_cells
    global_connect
    route_changed $route_arguments $reports/eco_route_antennas_$round.log
}
check_antennas -report_file $reports/eco_antennas.txt

write_db $build/eco.odb

set markers [count_markers $reports/eco_drc.rpt]
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open_nets
    }
}
set stream [open $reports/eco_result.txt w]
puts $stream "nets routed again [llength $changed]"
puts $stream "violations $markers"
puts $stream "unrouted_nets $open_nets"
close $stream
puts "eco: [llength $changed] nets routed again, $markers violations, $open_nets unrouted nets"

stage_done eco $started
