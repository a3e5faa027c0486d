set build $::env(CHIP_BUILD)
source $::env(CHIP_SCRIPTS)/check_tm2_spacing.tcl

read_db $build/2_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and straps
# VDD runs outside VSS. The core straps repeat at the pad pitch, in the gaps between the pad feeds below, so that
# every strap reaches the ring on both sides. pdngen draws the ring around the core area, so that is the block
# outline while the grid is built, and the chip's row area again after it.
set chip_core [$block getCoreArea]
set outline [[$block findInst u_core] getBBox]
set core [odb::new_Rect [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
$block setCoreArea $core
set west_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [[$inst getBBox] xMax] < [$core xMin]} {
    lappend west_pads [[$inst getBBox] yMin]
  }
}
set west_pads [lsort -integer $west_pads]
set pad_pitch [ord::dbu_to_microns [expr {[lindex $west_pads 1] - [lindex $west_pads 0]}]]
if {$pad_pitch < 100.0} {
  utl::error FLW 22 "left pads stand $pad_pitch um apart, too close for a strap pair between the pad feeds"
}
set strap_offset [expr {[ord::dbu_to_microns [expr {[lindex $west_pads 0] - [$core yMin]}]] + 90.0}]

define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths {20 20} -spacings {6 6} -core_offsets {6 6} -starts_with GROUND
add_pdn_stripe -grid chip -layer TopMetal2 -width 10 -spacing 25 -pitch $pad_pitch -offset $strap_offset \
  -starts_with GROUND -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# block supply pins
define_pdn_grid -name block -macro -instances u_core
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}

pdngen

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

# the ring side of a net that faces one edge of the block, TopMetal1 on the left and right, TopMetal2 above and below
proc ring_side {net side core} {
  set layer [expr {$side eq "west" || $side eq "east" ? "TopMetal1" : "TopMetal2"}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set facing [dict get {west {[$box xMax] < [$core xMin]} east {[$box xMin] > [$core xMax]} south {[$box yMax] < [$core yMin]} north {[$box yMin] > [$core yMax]}} $side]
      if {[expr $facing]} {
        return $box
      }
    }
  }
  return ""
}

# pad feeds
# pdngen reaches pads only across the whole pad ring, so each supply pad gets a feed of its own, 28 um wide, from
# its inner supply pin into its net's ring side. A VDD feed starts on the pad's TopMetal2 vdd pin and a VSS feed on
# its TopMetal1 vss bus. A VSS feed crosses the VDD ring, so it runs on the layer that the ring side is not on.
proc add_cuts {swire feed target} {
  set via [[ord::get_db_tech] findVia TopVia2EWNS]
  set pitch [ord::microns_to_dbu 1.96]
  set margin [ord::microns_to_dbu 1.5]
  set x1 [expr {max([$feed xMin], [$target xMin]) + $margin}]
  set x2 [expr {min([$feed xMax], [$target xMax]) - $margin}]
  set y1 [expr {max([$feed yMin], [$target yMin]) + $margin}]
  set y2 [expr {min([$feed yMax], [$target yMax]) - $margin}]
  for {set x $x1} {$x <= $x2} {incr x $pitch} {
    for {set y $y1} {$y <= $y2} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

# the kit's Slt.c asks for slits in metal wider than 30 um, so a feed stays below that
set feed_margin [ord::microns_to_dbu 26.0]
set feeds 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net_name VDD
    set pin_layer TopMetal2
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net_name VSS
    set pin_layer TopMetal1
  } else {
    continue
  }
  set net [$block findNet $net_name]
  set pad [$inst getBBox]
  set side [edge_side $pad $core]
  set ring_layer [expr {$side eq "west" || $side eq "east" ? "TopMetal1" : "TopMetal2"}]
  set feed_layer [expr {$net_name eq "VDD" ? "TopMetal2" : ($ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1")}]

  # the pin shape nearest the core, as the pin on the die edge carries the same net
  set pin ""
  foreach geometry [[$inst findITerm [string tolower $net_name]] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne $pin_layer} {
      continue
    }
    set nearer [dict get {west {[$rect xMax] > [$pin xMax]} east {[$rect xMin] < [$pin xMin]} south {[$rect yMax] > [$pin yMax]} north {[$rect yMin] < [$pin yMin]}} $side]
    if {$pin eq "" || [expr $nearer]} {
      set pin $rect
    }
  }

  set ring [ring_side $net $side $core]
  if {$pin eq "" || $ring eq ""} {
    utl::error FLW 20 "[$inst getName] has no $pin_layer pin or no $ring_layer ring side to feed"
  }

  if {$side eq "west" || $side eq "east"} {
    set feed [odb::new_Rect [expr {min([$pin xMin], [$ring xMin])}] [expr {[$pad yMin] + $feed_margin}] \
      [expr {max([$pin xMax], [$ring xMax])}] [expr {[$pad yMax] - $feed_margin}]]
  } else {
    set feed [odb::new_Rect [expr {[$pad xMin] + $feed_margin}] [expr {min([$pin yMin], [$ring yMin])}] \
      [expr {[$pad xMax] - $feed_margin}] [expr {max([$pin yMax], [$ring yMax])}]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $feed_layer] [$feed xMin] [$feed yMin] [$feed xMax] [$feed yMax] STRIPE
  if {$pin_layer ne $feed_layer} {
    add_cuts $swire $feed $pin
  }
  if {$ring_layer ne $feed_layer} {
    add_cuts $swire $feed $ring
  }
  incr feeds
}
utl::info FLW 21 "$feeds supply pads fed into the core ring"

# antenna diode supplies
# Each diode rail runs on Metal1 to the middle of its net's ring side and climbs there through single cuts with
# 1 um landing pads, which meet the layers' minimum area. Above and below the block, where the rails run along the
# ring, the rail facing the ring rises from the cell's middle, and the other one from 1.2 um past the cell's end
# away from the pad net, so that neither crosses the other.
proc via_stack {swire x y top_layer} {
  set tech [ord::get_db_tech]
  set pad [ord::microns_to_dbu 0.5]
  foreach via {Via1_XX Via2_XX Via3_XX Via4_XX TopVia1EWNS TopVia2EWNS} upper {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    odb::dbSBox_create $swire [$tech findVia $via] $x $y STRIPE
    if {$upper eq $top_layer} {
      return
    }
    set size [expr {$upper eq "TopMetal1" ? 2 * $pad : $pad}]
    odb::dbSBox_create $swire [$tech findLayer $upper] [expr {$x - $size}] [expr {$y - $size}] [expr {$x + $size}] [expr {$y + $size}] STRIPE
  }
}

set metal1 [$tech findLayer Metal1]
set rise_width [ord::microns_to_dbu 0.6]
set rise_offset [ord::microns_to_dbu 1.2]
set diode_feeds 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set cell [$inst getBBox]
  set side [edge_side $cell $core]
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_core"} {
      set pin [$iterm getBBox]
    }
  }
  set away [expr {([$cell xMin] + [$cell xMax]) > ([$pin xMin] + [$pin xMax]) ? 1 : -1}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ring [ring_side $net $side $core]
    if {$ring eq ""} {
      utl::error FLW 23 "[$inst getName] has no $net_name ring side to join"
    }
    lassign [lindex [[$inst findITerm $net_name] getGeometries] 0] layer rail
    set swire [odb::dbSWire_create $net ROUTED]
    set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    if {$side eq "west" || $side eq "east"} {
      set ring_x [expr {([$ring xMin] + [$ring xMax]) / 2}]
      odb::dbSBox_create $swire $metal1 [expr {min([$rail xMin], $ring_x - $rise_width)}] [$rail yMin] \
        [expr {max([$rail xMax], $ring_x + $rise_width)}] [$rail yMax] STRIPE
      via_stack $swire $ring_x $rail_y TopMetal1
    } else {
      set ring_y [expr {([$ring yMin] + [$ring yMax]) / 2}]
      set middle [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {abs($rail_y - $ring_y) < abs($middle - $ring_y)} {
        set rise_x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      } else {
        set rise_x [expr {$away > 0 ? [$cell xMax] + $rise_offset : [$cell xMin] - $rise_offset}]
        odb::dbSBox_create $swire $metal1 [expr {min([$rail xMin], $rise_x - $rise_width / 2)}] [$rail yMin] \
          [expr {max([$rail xMax], $rise_x + $rise_width / 2)}] [$rail yMax] STRIPE
      }
      odb::dbSBox_create $swire $metal1 [expr {$rise_x - $rise_width / 2}] [expr {min($rail_y, $ring_y) - $rise_width / 2}] \
        [expr {$rise_x + $rise_width / 2}] [expr {max($rail_y, $ring_y) + $rise_width / 2}] STRIPE
      via_stack $swire $rise_x $ring_y TopMetal2
    }
    incr diode_feeds
  }
}
utl::info FLW 24 "$diode_feeds antenna diode rails joined to the core ring"

# ring taps above and below the block
# The straps run east to west and meet only the ring's left and right sides, so the top and bottom supply pads
# would reach the grid through the ring corners alone. Each block supply pin that ends on the upper or lower
# edge therefore runs on in a 10 um TopMetal1 tap to its net's ring side. A tap that would come within 2 um of
# other TopMetal1, such as a pad feed or a diode rail's via stack, is left out, so that its cuts keep their
# spacing to those already there.
proc topmetal1_boxes {net} {
  set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "RING"} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] ne $topmetal1 && [$via getBottomLayer] ne $topmetal1} {
          continue
        }
      } elseif {[$box getTechLayer] ne $topmetal1} {
        continue
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

set topmetal1 [$tech findLayer TopMetal1]
set tap_width [ord::microns_to_dbu 10.0]
set tap_clearance [ord::microns_to_dbu 2.0]
set occupied [concat [topmetal1_boxes [$block findNet VDD]] [topmetal1_boxes [$block findNet VSS]]]
set taps {}
set left_out {}
foreach iterm [[$block findInst u_core] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [lsearch {VDD VSS} [$net getName]] < 0} {
    continue
  }
  set net_name [$net getName]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer pin
    if {$layer ne $topmetal1} {
      continue
    }
    foreach side {north south} {
      set edge [expr {$side eq "north" ? [$pin yMax] == [$core yMax] : [$pin yMin] == [$core yMin]}]
      set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set key "$net_name $side $middle"
      if {!$edge || [dict exists $taps $key] || [dict exists $left_out $key]} {
        continue
      }
      set ring [ring_side $net $side $core]
      set x1 [expr {$middle - $tap_width / 2}]
      set x2 [expr {$middle + $tap_width / 2}]
      if {$side eq "north"} {
        set tap [odb::new_Rect $x1 [$core yMax] $x2 [$ring yMax]]
      } else {
        set tap [odb::new_Rect $x1 [$ring yMin] $x2 [$core yMin]]
      }
      set clear 1
      foreach box $occupied {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 < [$tap xMax] + $tap_clearance && $bx2 > [$tap xMin] - $tap_clearance &&
            $by1 < [$tap yMax] + $tap_clearance && $by2 > [$tap yMin] - $tap_clearance} {
          set clear 0
        }
      }
      if {!$clear} {
        dict set left_out $key 1
        continue
      }
      dict set taps $key 1
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $topmetal1 [$tap xMin] [$tap yMin] [$tap xMax] [$tap yMax] STRIPE
      add_cuts $swire $tap $ring
    }
  }
}
utl::info FLW 25 "[dict size $taps] block supply pin ends tapped to the ring above and below the block, [dict size $left_out] left out"

$block setCoreArea $chip_core

check_tm2_spacing $build/reports/tm2_spacing.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

write_db $build/3_pdn.odb
