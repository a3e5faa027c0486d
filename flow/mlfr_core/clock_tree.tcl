# designed clock tree: root and trunk from the clk pin to a spine beside the data column, four ribs along the
# channels, an H-tree on each rib down to 32 tap sites, then the tree builder below each tap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc um_box {inst} {
    set box [$inst getBBox]
    set dbu $::dbu
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# macros, with the keep-out that a trunk buffer must clear
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [um_box $inst]
    }
}

# the channels of the data column, one between the two macros of each pair
set column {}
foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst "u_buffer_manager.u_data_$index.u_macro"]
    if {$inst eq "NULL"} {
        flow_fail "clock tree: no data SRAM u_buffer_manager.u_data_$index.u_macro"
    }
    lappend column [um_box $inst]
}
set column [lsort -real -index 1 $column]
set column_left [lindex $column 0 0]
set rib_heights {}
foreach {lower upper} $column {
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    if {$gap < $clock_channel_min} {
        flow_fail "clock tree: column pair at [lindex $lower 1] um faces a gap of $gap um, not a channel"
    }
    lappend rib_heights [expr {([lindex $lower 3] + [lindex $upper 1]) / 2.0}]
}

# a site off every macro and its halo, searched outward from the wanted point along the row direction first
proc clear_site {x y} {
    set halo $::clock_macro_clearance
    foreach step {0 10 20 40 60 80 120 160 200 260 320} {
        foreach candidate [list [list [expr {$x + $step}] $y] [list [expr {$x - $step}] $y] \
                [list $x [expr {$y + $step}]] [list $x [expr {$y - $step}]]] {
            lassign $candidate cx cy
            if {$cx < $::core_left + 5 || $cx > $::core_right - 20 || $cy < $::core_bottom + 5 || $cy > $::core_top - 10} {
                continue
            }
            set blocked 0
            foreach box $::macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$cx > $x0 - $halo - 20 && $cx < $x1 + $halo && $cy > $y0 - $halo - 10 && $cy < $y1 + $halo} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                return $candidate
            }
        }
    }
    flow_fail "clock tree: no free site near $x $y"
}

# one tree buffer, placed and driving a new net of its own
set tree_buffers {}
set tree_nets {}
proc tree_buffer {name master x y input_net} {
    lassign [clear_site $x $y] x y
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    lappend ::tree_buffers $name
    lappend ::tree_nets $net
    return [list $net $x $y]
}
set db [ord::get_db]

# sinks of clk before the tree: flops and SRAMs go to the free tap nets, clock gates to the gate tap nets,
# the test clock muxes stay on the trunk
set clk_net [$block findNet clk]
set free_sinks {}
set gate_sinks {}
set mux_sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_slgcp* $name]} {
        lappend gate_sinks $iterm
    } elseif {[string match sg13g2_mux2* $name]} {
        lappend mux_sinks $iterm
    } else {
        lappend free_sinks $iterm
    }
}
foreach iterm [concat $free_sinks $gate_sinks $mux_sinks] {
    $iterm disconnect
}

# root by the pin, then the trunk along the bottom and up the spine, a buffer about every trunk step
set pin [lindex [$clk_net getBTerms] 0]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set spine_x [expr {$column_left - $clock_spine_offset}]
set spine_y [expr {([lindex $rib_heights 0] + [lindex $rib_heights end]) / 2.0}]
set trunk_y [expr {$core_bottom + $clock_trunk_height}]
lassign [tree_buffer clock_root $clock_root_buffer $pin_x [expr {$core_bottom + 10}] $clk_net] net x y
set length [expr {abs($spine_x - $x) + abs($spine_y - $trunk_y)}]
set steps [expr {max(1, int(ceil($length / $clock_trunk_step)))}]
for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set horizontal [expr {abs($spine_x - $x)}]
    if {$along <= $horizontal} {
        set px [expr {$x + ($spine_x > $x ? $along : -$along)}]
        set py $trunk_y
    } else {
        set px $spine_x
        set py [expr {$trunk_y + $along - $horizontal}]
    }
    lassign [tree_buffer clock_trunk_$step $clock_trunk_buffer $px $py $net] net
}
lassign [tree_buffer clock_spine $clock_trunk_buffer $spine_x $spine_y $net] spine_net

# one rib a channel, its H-tree from the spine: half the core width, then a quarter, then an eighth
set width [expr {$core_right - $core_left}]
set rib_centre [expr {($core_left + $core_right) / 2.0}]
set taps {}
set rib 0
foreach height $rib_heights {
    lassign [tree_buffer clock_rib_$rib $clock_trunk_buffer $spine_x $height $spine_net] rib_net
    foreach side {-1 1} {
        set branch_x [expr {$rib_centre + $side * $width / 4.0}]
        set branch [expr {$side < 0 ? "w" : "e"}]
        lassign [tree_buffer clock_rib_${rib}_$branch $clock_trunk_buffer $branch_x $height $rib_net] branch_net
        foreach half {-1 1} {
            foreach quarter {-1 1} {
                set tap_x [expr {$branch_x + $half * $width / 8.0 + $quarter * $width / 16.0}]
                set tap [format "clock_tap_%d_%d" $rib [llength $taps]]
                lassign [tree_buffer ${tap}_free $clock_tap_buffer $tap_x $height $branch_net] free_net fx fy
                lassign [tree_buffer ${tap}_gate $clock_tap_buffer $tap_x [expr {$height + 4}] $branch_net] gate_net
                lappend taps [list $free_net $gate_net $fx $fy $rib_net]
            }
        }
    }
    incr rib
}

# every sink to its nearest tap site
proc nearest_tap {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / double($::dbu)}]
    set y [expr {$y / double($::dbu)}]
    set best {}
    set best_distance 1e30
    foreach tap $::taps {
        set distance [expr {abs($x - [lindex $tap 2]) + abs($y - [lindex $tap 3])}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}
# each SRAM clock pin and the egress gate hang on a tap of their own from the nearest site's rib, so that their
# arrival can be set apart from the registers'. The ribs drive two branches each, where the branches already
# drive up to eight taps, the kit's fanout limit.
proc own_tap {name iterm feed} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    lassign [tree_buffer $name $::clock_tap_buffer $x $y $feed] net
    $iterm connect $net
}
set special_taps {}
foreach iterm $free_sinks {
    set tap [nearest_tap $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set name "clock_tap_sram_[dict size $special_taps]"
        own_tap $name $iterm [lindex $tap 4]
        dict set special_taps $name sram
    } else {
        $iterm connect [lindex $tap 0]
    }
}
foreach iterm $gate_sinks {
    set tap [nearest_tap $iterm]
    if {[[$iterm getInst] getName] eq "u_clocks.u_egress_gate.u_cell"} {
        own_tap clock_tap_egress $iterm [lindex $tap 4]
        dict set special_taps clock_tap_egress egress
    } else {
        $iterm connect [lindex $tap 1]
    }
}

# tap sites without registers of their kind lose their tap
foreach tap $taps {
    foreach net [lrange $tap 0 1] {
        if {[llength [$net getITerms]] == 1} {
            set inst [[lindex [$net getITerms] 0] getInst]
            set tree_buffers [lsearch -all -inline -not -exact $tree_buffers [$inst getName]]
            set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# the test clock muxes hang on a root of their own beside the main one, since the ingress tree below its mux is
# deep, and long wires on the main root's net cost every register 0.15 ns (run r20). Trim buffers then bring
# their registers onto the core's arrival in shift.
lassign [tree_buffer clock_root_test $clock_root_buffer [expr {$pin_x + 20}] [expr {$core_bottom + 10}] $clk_net] test_root_net
set mux_count 0
foreach iterm $mux_sinks {
    set name "clock_tap_mux_$mux_count"
    own_tap $name $iterm $test_root_net
    dict set special_taps $name mux
    incr mux_count
}

# legal and fixed before the tree builder runs below them
detailed_placement
foreach name $tree_buffers {
    [$block findInst $name] setPlacementStatus FIRM
}

# the trunk and ribs keep a wide, double-spaced rule on Metal4 and Metal5
create_ndr -name clock_trunk -spacing {Metal4 *2 Metal5 *2} -width {Metal4 *2 Metal5 *2}
foreach net $tree_nets {
    if {![string match clock_tap_* [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# the tree builder below each tap, and below each clock gate and test clock mux
set leaf_nets {}
foreach net $tree_nets {
    if {[regexp {^clock_tap_[0-9]+_[0-9]+_(free|gate)_net$} [$net getName]]} {
        lappend leaf_nets [$net getName]
    }
}
# the tree builder splits its net list on blanks, so a gated net whose name holds an escaped bracket gets a plain one
# every clock gate's output gets a tree, the ingress FIFO's rows behind the test clock mux too
set gated 0
set clock_cells [lmap iterm $mux_sinks {$iterm getInst}]
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend clock_cells $inst
    }
}
foreach inst $clock_cells {
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [$output getNet]
            if {![regexp {^[A-Za-z0-9_.]+$} [$net getName]]} {
                $net rename "clock_gated_$gated"
                incr gated
            }
            if {[llength [$net getITerms]] > 1} {
                lappend leaf_nets [$net getName]
            }
        }
    }
}
clock_tree_synthesis -clk_nets $leaf_nets \
    -buf_list $cts_buffers -root_buf $clock_leaf_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none

# a small region gets no H-tree levels from the tree builder, whose root then drives every cluster (up to 32 in
# run r20). Loads of a clock net beyond the kit's fanout limit are split by position under new buffers.
set split_count 0
set split_nets {}
set pending [lmap port {clk in_clk spi_sclk} {$block findNet $port}]
set seen {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    lappend split_nets $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![regexp {sg13g2_(buf|inv|slgcp|mux2)} [$master getName]] \
                || [[$iterm getMTerm] getName] in {GATE SCE S}} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
# a leaf net of the tree builder or a gate whose loads lie far apart is split by position as well: in run r21 two
# nets of the divided egress clock spanned 1,110 um with four loads and left 9 clock pins at 267 ps of slew. The
# trunk, ribs and taps (clock_*) are long by design and keep their nets.
proc load_span {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
    return [list $width $height]
}
proc split_fanout {net span_rule} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {![llength $loads]} {
        return
    }
    lassign [load_span $loads] width height
    set long [expr {$span_rule && [llength $loads] > 1 && $width + $height > $::clock_split_span}]
    if {[llength $loads] <= $::cts_cluster_size && !$long} {
        return
    }
    set groups [expr {max(int(ceil([llength $loads] / double($::cts_cluster_size))), $long ? 2 : 1)}]
    set per_group [expr {int(ceil([llength $loads] / double($groups)))}]
    # groups are cut along the longer side first
    set first_index [expr {$width >= $height ? 1 : 2}]
    set second_index [expr {3 - $first_index}]
    set loads [lsort -integer -index $first_index $loads]
    set outputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
        set group [lsort -integer -index $second_index [lrange $loads $first [expr {$first + $per_group - 1}]]]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            incr sum_x [lindex $load 1]
            incr sum_y [lindex $load 2]
        }
        set name "clock_split_$::split_count"
        incr ::split_count
        set inst [odb::dbInst_create $::block [$::db findMaster $::clock_split_buffer] $name]
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        set out [odb::dbNet_create $::block "${name}_net"]
        $out setSigType CLOCK
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $out
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        lappend outputs $out
    }
    # the driver's net is split again for fanout alone, each group's net for fanout and span
    split_fanout $net 0
    foreach out $outputs {
        split_fanout $out 1
    }
}
foreach net $split_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_name [[$driver getInst] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[regexp {sg13g2_(buf|slgcp|mux2)} $driver_master]} {
        split_fanout $net [expr {![string match clock_* $driver_name]}]
    }
}
detailed_placement
puts "clock tree: $split_count buffers split clock nets over the fanout limit or the span"

# balance the tap sites on placement parasitics; the global-route stage balances them again on its own
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_report $reports/cts_tap_balance.txt
proc balance_edit_begin {} {}
proc balance_edit_end {} {
    detailed_placement
    estimate_parasitics -placement
}
source flow/mlfr_core/clock_balance.tcl
