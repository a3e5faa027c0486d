set platform $::env(CHIP_PLATFORM)
set build $::env(CHIP_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $build/mlfr_core.lef

read_verilog $build/synth.v
link_design mlfr_chip

# die derivation
set core_size $::env(CHIP_CORE_UM)
set seal_offset 70.0
set bond_size 70.0
set pad_depth 180.0
set ring_space 60.0
set core_margin [expr {$seal_offset + $bond_size + $pad_depth + $ring_space}]
set die_size [expr {$core_size + 2 * $core_margin}]

# the I/O fillers come in whole microns, so each pad row moves in by the fraction of a micron in half the die
# edge, which leaves whole microns between the corners and every pad slot
set row_trim [expr {round(fmod($die_size / 2, 1.0) / 0.005) * 0.005}]
set pad_offset [expr {$seal_offset + $bond_size + $row_trim}]

set block_master [[ord::get_db] findMaster mlfr_core]
set block_width [ord::dbu_to_microns [$block_master getWidth]]
set block_height [ord::dbu_to_microns [$block_master getHeight]]
if {abs($block_width - $core_size) > 0.005 || abs($block_height - $core_size) > 0.005} {
  utl::error FLW 1 "mlfr_core abstract is $block_width x $block_height um, the chip floorplan expects $core_size um square"
}

initialize_floorplan \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]] \
  -site CoreSite

# the chip holds no standard cells, so the rows go and the core area is set back to the block outline that the site grid moved
foreach row [[ord::get_db_block] getRows] {
  odb::dbRow_destroy $row
}
set core_low [ord::microns_to_dbu $core_margin]
set core_high [ord::microns_to_dbu [expr {$die_size - $core_margin}]]
[ord::get_db_block] setCoreArea [odb::new_Rect $core_low $core_low $core_high $core_high]

# signal tracks on the block's grid
# the block lays its tracks from its own origin at 0.48 um in x and 0.42 um in y, so the chip's start from the
# block origin too, to keep every block pin on a chip track
set track_x_offset [format %.3f [expr {fmod($core_margin, 0.48)}]]
set track_y_offset [format %.3f [expr {fmod($core_margin, 0.42)}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset $track_x_offset -y_pitch 0.42 -y_offset $track_y_offset
}
make_tracks TopMetal1
make_tracks TopMetal2

# supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {u_core} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {u_core} -pin_pattern {^VSS$} -ground
global_connect

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# pads by side, as slot and instance, slots counted left to right and bottom to top
set pad_pitch 130.0
set slot_count 16
set pad_width 80.0

set west {
  0 u_pad_in_data_0
  1 u_pad_in_data_1
  2 u_pad_in_data_2
  3 u_pad_in_data_3
  4 u_pad_iovss_left
  5 u_pad_in_clk
  6 u_pad_vss_left
  7 u_pad_in_data_4
  8 u_pad_in_data_5
  9 u_pad_in_data_6
  10 u_pad_in_data_7
  11 u_pad_vdd_left
  12 u_pad_in_err
  13 u_pad_in_eof
  14 u_pad_in_sof
  15 u_pad_in_valid
}
set east {
  0 u_pad_eg_data_0
  1 u_pad_eg_data_1
  2 u_pad_eg_data_2
  3 u_pad_eg_data_3
  4 u_pad_iovss_right
  5 u_pad_eg_clk
  6 u_pad_iovdd_right
  7 u_pad_eg_data_4
  8 u_pad_eg_data_5
  9 u_pad_eg_data_6
  10 u_pad_eg_data_7
  11 u_pad_vss_right
  12 u_pad_eg_err
  13 u_pad_eg_eof
  14 u_pad_eg_sof
  15 u_pad_eg_valid
}
set north {
  1 u_pad_spi_cs_n
  2 u_pad_spi_sclk
  3 u_pad_spi_mosi
  4 u_pad_iovdd_top
  5 u_pad_spi_miso
  6 u_pad_irq_n
  7 u_pad_vdd_top
  8 u_pad_test_mode
  9 u_pad_scan_en
  10 u_pad_vss_top
  11 u_pad_scan_in_0
  12 u_pad_scan_in_1
  13 u_pad_scan_out_0
  14 u_pad_scan_out_1
}
set south {
  0 u_pad_clk
  1 u_pad_iovss_bottom
  2 u_pad_rst_n
  8 u_pad_vdd_bottom
  12 u_pad_iovdd_bottom
}

foreach {row pads} [list IO_WEST $west IO_EAST $east IO_NORTH $north IO_SOUTH $south] {
  foreach {slot name} $pads {
    set centre [expr {$die_size / 2 + ($slot - ($slot_count - 1) / 2.0) * $pad_pitch}]
    place_pad -row $row -location [format %.3f [expr {$centre - $pad_width / 2}]] $name
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_size}]] u_pad_*
remove_io_rows

# chip ports on their pads' Metal5
# place_bondpad puts every port on its bond pad's TopMetal2, above the signal layers, so signal ports move down to Metal5
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set shape ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "PAD_INPUT" && [[$inst getMaster] getType] ne "PAD_OUTPUT"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {$layer eq $metal5} {
        set shape $box
      }
    }
  }
  if {$shape eq ""} {
    utl::error FLW 2 "port [$bterm getName] reaches no Metal5 shape of a pad"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
  $bpin setPlacementStatus FIRM
}

# pad report
set report [open $build/reports/pads.rpt w]
puts $report [format "%-22s %-22s %-9s %10s %10s %s" instance master orient x_um y_um net]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set signal ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
      set signal [[$iterm getNet] getName]
    }
  }
  set box [$inst getBBox]
  puts $report [format "%-22s %-22s %-9s %10.3f %10.3f %s" [$inst getName] [$master getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $signal]
}
close $report

utl::info FLW 4 "die $die_size um square, core $core_size um square at $core_margin um"
write_db $build/1_floorplan.odb
