set build $::env(CHIP_BUILD)

proc edge_side {box core} {
  if {[$box xMax] <= [$core xMin]} {
    return west
  } elseif {[$box xMin] >= [$core xMax]} {
    return east
  } elseif {[$box yMin] >= [$core yMax]} {
    return north
  }
  return south
}

read_db $build/1_floorplan.odb
set block [ord::get_db_block]

# block on the core area, unrotated, so that each side's pins face that side's pads
set core [$block getCoreArea]
place_macro -macro_name u_core -location [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]] -orientation R0 -exact
set core_inst [$block findInst u_core]
$core_inst setPlacementStatus FIRM

set outline [$core_inst getBBox]
if {[$outline xMin] != [$core xMin] || [$outline yMin] != [$core yMin] || [$outline xMax] != [$core xMax] || [$outline yMax] != [$core yMax]} {
  utl::error FLW 10 "u_core does not fill the core area"
}

# pins against pads
# every net between a pad and the block must leave the block on the side of its pad, and the offset along the side is reported
set report [open $build/reports/core_pins.rpt w]
puts $report [format "%-14s %-5s %12s %12s %9s" pin side wanted_um placed_um offset_um]
set worst 0.0
set wrong_side 0
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$core_inst getITerms]] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # an output of the block that the chip leaves open (spi_miso_en, since spi_miso has a push-pull pad)
  if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts $report [format "%-14s open output, no pad" [[$iterm getMTerm] getName]]
    continue
  }
  set pad_term ""
  foreach other [$net getITerms] {
    if {[string match PAD* [[[$other getInst] getMaster] getType]]} {
      set pad_term $other
    }
  }
  if {$pad_term eq ""} {
    utl::error FLW 11 "block pin [[$iterm getMTerm] getName] reaches no pad"
  }

  set side [edge_side [[$pad_term getInst] getBBox] $core]

  set pin_box [$iterm getBBox]
  set pad_pin [$pad_term getBBox]
  if {$side eq "west" || $side eq "east"} {
    set wanted [expr {([$pad_pin yMin] + [$pad_pin yMax]) / 2 - [$core yMin]}]
    set placed [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$core yMin]}]
  } else {
    set wanted [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2 - [$core xMin]}]
    set placed [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$core xMin]}]
  }
  set on_side [dict create \
    west [expr {[$pin_box xMin] == [$core xMin]}] \
    east [expr {[$pin_box xMax] == [$core xMax]}] \
    north [expr {[$pin_box yMax] == [$core yMax]}] \
    south [expr {[$pin_box yMin] == [$core yMin]}]]
  if {![dict get $on_side $side]} {
    incr wrong_side
    utl::warn FLW 12 "block pin [[$iterm getMTerm] getName] is not on the $side edge, where its pad is"
  }

  set offset [ord::dbu_to_microns [expr {$placed - $wanted}]]
  set worst [expr {max($worst, abs($offset))}]
  puts $report [format "%-14s %-5s %12.3f %12.3f %9.3f" [[$iterm getMTerm] getName] $side \
    [ord::dbu_to_microns $wanted] [ord::dbu_to_microns $placed] $offset]
}
close $report

if {$wrong_side > 0} {
  utl::error FLW 13 "$wrong_side block pins face away from their pads"
}
# a pin more than a routing track off its pad needs a jog, as on an outline that differs from CHIP_CORE_UM
if {$worst > 0.48} {
  utl::error FLW 15 "a block pin lies [format %.3f $worst] um along the edge from its pad, more than one routing track"
}
utl::info FLW 14 "block pins face their pads, worst offset along the edge [format %.3f $worst] um"

# antenna diodes
# The block's abstract carries no antenna areas, so every pad net gets an sg13g2_antennanp: beside the block pin
# where the block takes an input, beside the pad pin where the block drives a pad. The diodes stand clear of the
# core ring (6 to 52 um off the block, see pdn.tcl), at least 2 um to one side of their net, away from a
# neighbouring net.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_site [$diode_master getSite]
set site_width [$diode_site getWidth]
set row_height [$diode_site getHeight]
set diode_width [$diode_master getWidth]
set diode_gap [ord::microns_to_dbu 2.0]
set diode_clear [ord::microns_to_dbu 8.0]
set ring_inner [ord::microns_to_dbu 6.0]
set ring_outer [ord::microns_to_dbu 52.0]
set band_margin [ord::microns_to_dbu 0.3]

# the place in a band [low, high] of the grid origin + k pitch that leaves the widest margin, and that margin
proc fit_in_band {low high size origin pitch} {
  set first [expr {$origin + (($low - $origin + $pitch - 1) / $pitch) * $pitch}]
  set best ""
  set best_margin -1
  for {set place $first} {$place + $size <= $high} {incr place $pitch} {
    set margin [expr {min($place - $low, $high - $place - $size)}]
    if {$margin > $best_margin} {
      set best $place
      set best_margin $margin
    }
  }
  return [list $best $best_margin]
}

# the chip's rows start inside the pad ring, in x on the block's site grid and in y where a row fits both the
# block-side and the pad-side bands above and below the block
set die [$block getDieArea]
set pads_inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  switch [edge_side $box $core] {
    west  { lset pads_inner 0 [expr {max([lindex $pads_inner 0], [$box xMax])}] }
    south { lset pads_inner 1 [expr {max([lindex $pads_inner 1], [$box yMax])}] }
    east  { lset pads_inner 2 [expr {min([lindex $pads_inner 2], [$box xMin])}] }
    north { lset pads_inner 3 [expr {min([lindex $pads_inner 3], [$box yMin])}] }
  }
}
lassign $pads_inner pads_x1 pads_y1 pads_x2 pads_y2
set bands [dict create \
  west  [list [expr {[$core xMin] - $ring_inner + $band_margin}] [expr {[$core xMin] - $band_margin}] \
              [expr {$pads_x1 + $band_margin}] [expr {[$core xMin] - $ring_outer - $band_margin}]] \
  east  [list [expr {[$core xMax] + $band_margin}] [expr {[$core xMax] + $ring_inner - $band_margin}] \
              [expr {[$core xMax] + $ring_outer + $band_margin}] [expr {$pads_x2 - $band_margin}]] \
  south [list [expr {[$core yMin] - $ring_inner + $band_margin}] [expr {[$core yMin] - $band_margin}] \
              [expr {$pads_y1 + $band_margin}] [expr {[$core yMin] - $ring_outer - $band_margin}]] \
  north [list [expr {[$core yMax] + $band_margin}] [expr {[$core yMax] + $ring_inner - $band_margin}] \
              [expr {[$core yMax] + $ring_outer + $band_margin}] [expr {$pads_y2 - $band_margin}]]]

set grid_x [expr {[$core xMin] - (([$core xMin] - $pads_x1) / $site_width) * $site_width}]
set grid_y ""
set best_margin -1
for {set offset 0} {$offset < $row_height} {incr offset 10} {
  set margin [ord::microns_to_dbu 100]
  foreach side {south north} {
    foreach {low high} [dict get $bands $side] {
      set margin [expr {min($margin, [lindex [fit_in_band $low $high $row_height [expr {$pads_y1 + $offset}] $row_height] 1])}]
    }
  }
  if {$margin > $best_margin} {
    set grid_y [expr {$pads_y1 + $offset}]
    set best_margin $margin
  }
}
if {$best_margin < 0} {
  utl::error FLW 16 "no row fits the bands beside the block and the pads"
}

# each pad net by block pin, with its pad pin, the edge and the pin centre along it
set pad_nets {}
foreach iterm [$core_inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach other [$net getITerms] {
    if {[string match PAD* [[[$other getInst] getMaster] getType]]} {
      set pad_term $other
    }
  }
  set side [edge_side [[$pad_term getInst] getBBox] $core]
  set box [$iterm getBBox]
  set along [expr {$side eq "west" || $side eq "east" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  lappend pad_nets [list $iterm $side $along]
}

set diodes 0
foreach entry $pad_nets {
  lassign $entry iterm side along
  set pin_name [[$iterm getMTerm] getName]
  set crosswise [expr {$side eq "west" || $side eq "east"}]

  # across the edge: in the band by the block for a block input, by the pad otherwise
  lassign [dict get $bands $side] block_low block_high pad_low pad_high
  set depth [expr {$crosswise ? $diode_width : $row_height}]
  set across_origin [expr {$crosswise ? $grid_x : $grid_y}]
  set across_pitch [expr {$crosswise ? $site_width : $row_height}]
  if {[$iterm getIoType] eq "INPUT"} {
    set across [lindex [fit_in_band $block_low $block_high $depth $across_origin $across_pitch] 0]
  } else {
    set across [lindex [fit_in_band $pad_low $pad_high $depth $across_origin $across_pitch] 0]
  }
  if {$across eq ""} {
    utl::error FLW 16 "no room for the antenna diode of $pin_name beside the core ring"
  }

  # along the edge: above or right of the net, unless another net of the edge runs within reach there
  set reach [expr {$crosswise ? $row_height : $diode_width}]
  set along_origin [expr {$crosswise ? $grid_y : $grid_x}]
  set along_pitch [expr {$crosswise ? $row_height : $site_width}]
  set direction 1
  foreach neighbour $pad_nets {
    lassign $neighbour - other_side other_along
    set distance [expr {$other_along - $along}]
    if {$other_side eq $side && $distance > 0 && $distance < $diode_gap + $reach + $diode_clear} {
      set direction -1
    }
  }
  if {$direction > 0} {
    set start [expr {$along + $diode_gap - $along_origin}]
    set start [expr {$along_origin + (($start + $along_pitch - 1) / $along_pitch) * $along_pitch}]
  } else {
    set start [expr {$along - $diode_gap - $reach - $along_origin}]
    set start [expr {$along_origin + ($start / $along_pitch) * $along_pitch}]
  }

  # the rail of the nearer ring side faces the ring: VSS by the block, VDD by the pads
  if {$crosswise} {
    set x $across
    set y $start
    set orient R0
  } else {
    set x $start
    set y $across
    set orient [expr {$side eq "north" ? "MX" : "R0"}]
  }
  set name [string trimright "antenna_[regsub -all {[][]} $pin_name _]" _]
  odb::dbRow_create $block ${name}_row $diode_site $x $y $orient HORIZONTAL [expr {$diode_width / $site_width}] $site_width
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  [$diode findITerm A] connect [$iterm getNet]
  incr diodes
}

add_global_connection -net VDD -inst_pattern {antenna_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {antenna_.*} -pin_pattern {^VSS$} -ground
global_connect
utl::info FLW 17 "$diodes antenna diodes placed beside the pad nets' block or pad pins"

# the chip's core area is the row grid inside the pad ring, since the placement checks map rows from it
set grid_x2 [expr {$grid_x + (($pads_x2 - $grid_x) / $site_width) * $site_width}]
set grid_y2 [expr {$grid_y + (($pads_y2 - $grid_y) / $row_height) * $row_height}]
$block setCoreArea [odb::new_Rect $grid_x $grid_y $grid_x2 $grid_y2]

write_db $build/2_place.odb
