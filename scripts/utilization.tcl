proc miss {message} {
    puts "MISS $message"
    exit 1
}

foreach name {UTIL_ODB UTIL_REPORT} {
    if {![info exists ::env($name)]} {
        miss "utilization: $name is not set"
    }
}
if {![file readable $::env(UTIL_ODB)]} {
    miss "utilization: no database $::env(UTIL_ODB)"
}
if {[catch {read_db $::env(UTIL_ODB)} message]} {
    miss "utilization: cannot read $::env(UTIL_ODB): $message"
}
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# fill and decap (CORE SPACER) and taps are no part of the design's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
if {$core_area <= 0.0 || $cell_area <= 0.0 || $macro_area <= 0.0} {
    miss [format "utilization: core %.1f um2, cells %.1f um2, macros %.1f um2 in %s" $core_area $cell_area $macro_area $::env(UTIL_ODB)]
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set planned 53.0
set report [open $::env(UTIL_REPORT) w]
puts $report "database $::env(UTIL_ODB)"
puts $report [format "core_um %.2f x %.2f" [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" $utilization]
puts $report [format "planned_pct %.1f" $planned]
close $report
puts [format "utilization: %.2f%% of the core (planned %.1f%%), cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $utilization $planned $cell_area $macro_area $core_area]
