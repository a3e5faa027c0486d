# repair_timing's buffering strings rebuffer cells in series on side paths (up to 20 sg13g2_buf_1 within 15 um on
# one path after the clock tree stage, 2.27 ns, record r30), and then fails on them. Every rebuffer cell that drives
# or is driven by another rebuffer cell goes; single rebuffer cells, which split a load, stay. The caller repairs
# again without buffering.
proc rebuffer_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                return [$other getInst]
            }
        }
    }
    return NULL
}

proc remove_rebuffer_chains {report} {
    set chained [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver [rebuffer_driver $inst]
        if {$driver ne "NULL" && [string match rebuffer* [$driver getName]]} {
            dict set chained [$inst getName] 1
            dict set chained [$driver getName] 1
        }
    }
    set all [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] rebuffer*]]
    set names [dict keys $chained]
    set stream [open $report w]
    puts $stream [format "rebuffer cells %d, in chains %d (removed)" $all [llength $names]]
    close $stream
    # remove_buffers with no argument strips every buffer, the clock tree too, so it is called only with names
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}
