proc miss {message} {
    puts "MISS $message"
    exit 1
}

foreach name {HOLD_ODB HOLD_REPORT} {
    if {![info exists ::env($name)]} {
        miss "hold share: $name is not set"
    }
}

# standard cells are CORE masters, antenna diodes and tie cells included, fill and decap (CORE SPACER) and taps left out.
# repair_timing -hold names each buffer that it inserts hold<N>. Synthesis may not use the delay cells, so one that
# carries another name was added by a later repair too and counts as a hold cell.
proc measure {file} {
    if {![file readable $file]} {
        miss "hold share: no database $file"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        miss "hold share: cannot read $file: $message"
    }
    set block [[$db getChip] getBlock]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0.0
    set hold 0.0
    set masters {}
    set left_out {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
        if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
            dict incr left_out $type
            continue
        }
        set cells [expr {$cells + $area}]
        if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set hold [expr {$hold + $area}]
            dict incr masters [$master getName]
        }
    }
    set figures [dict create block [$block getName] cells $cells hold $hold masters $masters left_out $left_out]
    odb::dbDatabase_destroy $db
    return $figures
}

# a level's share counts the cells of the blocks that it holds, so their databases follow its own
set limit 10.0
set report [open $::env(HOLD_REPORT) w]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach file $::env(HOLD_ODB) {
    set figures [measure $file]
    dict with figures {
        set count [tcl::mathop::+ 0 {*}[dict values $masters]]
        puts $report [format "%-12s %-40s cells_um2 %12.1f hold_cells %6d hold_um2 %10.1f" $block $file $cells $count $hold]
        dict for {master number} $masters {
            puts $report [format "%-12s hold_master %s %d" $block $master $number]
        }
        dict for {type number} $left_out {
            puts $report [format "%-12s not_counted %s %d" $block $type $number]
        }
        if {$cells > 0.0 && 100.0 * $hold / $cells >= $limit} {
            close $report
            miss [format "hold share: %.2f%% of %s's standard-cell area is at or over %.1f%%" [expr {100.0 * $hold / $cells}] $block $limit]
        }
        set cell_area [expr {$cell_area + $cells}]
        set hold_area [expr {$hold_area + $hold}]
        incr hold_count $count
    }
}
if {$cell_area <= 0.0} {
    close $report
    miss "hold share: no standard cell in $::env(HOLD_ODB)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts $report [format "total standard_cell_area_um2 %.1f hold_cells %d hold_cell_area_um2 %.1f hold_share_pct %.2f limit_pct %.1f" \
    $cell_area $hold_count $hold_area $share $limit]
close $report
puts [format "hold share: %d hold cells, %.1f of %.1f um2 of standard cells, %.2f%%" $hold_count $hold_area $cell_area $share]

if {$share >= $limit} {
    miss [format "hold share: %.2f%% of standard-cell area is at or over %.1f%%" $share $limit]
}
