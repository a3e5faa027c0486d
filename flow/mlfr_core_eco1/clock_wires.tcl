source flow/common/open.tcl
source flow/mlfr_core/settings.tcl
source flow/mlfr_core/route_changed.tcl
set started [clock seconds]

# clock nets' wire streams by name
proc clock_streams {} {
    set streams {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        dict set streams [$net getName] [expr {$wire eq "NULL" ? "none" : [wire_stream $wire]}]
    }
    return $streams
}

if {![info exists ::env(WIRES_DATABASE)] || $::env(WIRES_DATABASE) eq ""} {
    flow_fail "clock wires: WIRES_DATABASE is not set"
}
set database $::env(WIRES_DATABASE)
if {![file readable $database]} {
    flow_fail "clock wires: no file $database"
}

# dump only
if {[info exists ::env(WIRES_DUMP)]} {
    read_db $database
    set streams [clock_streams]
    set stream [open $::env(WIRES_DUMP) w]
    foreach name [lsort [dict keys $streams]] {
        puts $stream [list $name [dict get $streams $name]]
    }
    puts $stream [list end [dict size $streams]]
    close $stream
    puts "clock wires: [dict size $streams] clock nets of $database written to $::env(WIRES_DUMP)"
    exit
}

foreach name {WIRES_REFERENCE WIRES_FREE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_fail "clock wires: $name is not set"
    }
    if {![file readable $::env($name)]} {
        flow_fail "clock wires: no file $::env($name)"
    }
}
set reference $::env(WIRES_REFERENCE)
set report [expr {[info exists ::env(WIRES_REPORT)] ? $::env(WIRES_REPORT) : "$reports/clock_wires.txt"}]

set stream [open $::env(WIRES_FREE)]
set free {}
foreach name [regexp -all -inline {\S+} [read $stream]] {
    dict set free $name 1
}
close $stream

# the reference in a session of its own, since a session holds one block
set dump [file rootname $report]_reference.txt
set log [file rootname $report]_reference.log
file delete $dump
set ::env(WIRES_DUMP) $dump
set ::env(WIRES_DATABASE) $reference
set failed [catch {exec [info nameofexecutable] -threads 1 -no_init -exit [info script] >& $log} message]
unset ::env(WIRES_DUMP)
set ::env(WIRES_DATABASE) $database
if {$failed} {
    flow_fail "clock wires: the session that reads $reference stopped ($message), see $log"
}
if {![file readable $dump]} {
    flow_fail "clock wires: the session that reads $reference wrote no $dump, see $log"
}
set stream [open $dump]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
if {[lindex $lines end] ne [list end [expr {[llength $lines] - 1}]]} {
    flow_fail "clock wires: $dump is cut short or does not read, see $log"
}
set lines [lrange $lines 0 end-1]
if {![llength $lines]} {
    flow_fail "clock wires: $reference has no clock net"
}

read_db $database
set block [ord::get_db_block]
set streams [clock_streams]
set counts {compared 0 equal 0 changed 0 missing 0 free 0}
set faults {}
set free_nets {}
set reference_names {}
foreach line $lines {
    lassign $line name reference_stream
    dict set reference_names $name 1
    dict incr counts compared
    if {[dict exists $streams $name] && [dict get $streams $name] eq $reference_stream} {
        dict incr counts equal
        continue
    }
    set state [expr {[$block findNet $name] eq "NULL" ? "missing" : "changed"}]
    if {[dict exists $free $name]} {
        dict incr counts free
        lappend free_nets "free $name $state"
    } else {
        dict incr counts $state
        lappend faults "$state $name"
    }
}
set new [lmap name [lsort [dict keys $streams]] {expr {[dict exists $reference_names $name] ? [continue] : $name}}]

set stream [open $report w]
puts $stream "reference $reference"
puts $stream "database $database"
dict for {key count} $counts {
    puts $stream "$key $count"
}
puts $stream "new clock nets [llength $new]"
foreach line [concat $faults $free_nets] {
    puts $stream $line
}
foreach name $new {
    puts $stream "new $name"
}
close $stream

set held [expr {[dict get $counts changed] + [dict get $counts missing]}]
if {$held} {
    flow_fail "clock wires: [dict get $counts changed] held clock nets changed and [dict get $counts missing] missing in\
        $database, the first [lrange [lmap fault $faults {lindex $fault end}] 0 4], see $report"
}
puts "clock wires: [dict get $counts compared] clock nets compared, [dict get $counts equal] equal,\
    [dict get $counts free] free nets changed, [llength $new] new"
stage_done "clock wires" $started
