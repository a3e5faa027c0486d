# openroad -no_init -exit scripts/layout_dump.tcl with LAYOUT_DB and LAYOUT_DUMP set
read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set scale [$block getDefUnits]
set out [open $::env(LAYOUT_DUMP) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set kind cell
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[[$inst getMaster] isPad]} {
        set kind pad
    }
    puts $out "$kind [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        set box [$pin getBBox]
        puts $out "pin [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
    }
}
# clock nets as wire segments: the trunk (nets with a non-default rule) apart from the rest of the tree
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "trunk" : "clock"}]
    $decoder begin [$net getWire]
    set last {}
    for {set op [$decoder next]} {$op != 12} {set op [$decoder next]} {
        if {$op in {0 1 2 3}} {
            set last {}
        } elseif {$op in {4 5}} {
            set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $last] && $point ne $last} {
                puts $out "$kind [expr {[lindex $last 0] / double($scale)}] [expr {[lindex $last 1] / double($scale)}] [expr {[lindex $point 0] / double($scale)}] [expr {[lindex $point 1] / double($scale)}]"
            }
            set last $point
        }
    }
}
close $out
