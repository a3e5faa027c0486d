# pin positions along each edge from the block's lower left corner, for the planned 2070 um block.
# the pad slots are centred on each side of the die, so for another outline every pin moves by half the change.
set pin_positions {
    in_data[0]  left   59.975
    in_data[1]  left   189.975
    in_data[2]  left   319.975
    in_data[3]  left   449.975
    in_clk      left   709.975
    in_data[4]  left   969.975
    in_data[5]  left   1099.975
    in_data[6]  left   1229.975
    in_data[7]  left   1359.975
    in_err      left   1619.975
    in_eof      left   1749.975
    in_sof      left   1879.975
    in_valid    left   2009.975
    eg_data[0]  right  60.000
    eg_data[1]  right  190.000
    eg_data[2]  right  320.000
    eg_data[3]  right  450.000
    eg_clk      right  710.000
    eg_data[4]  right  970.000
    eg_data[5]  right  1100.000
    eg_data[6]  right  1230.000
    eg_data[7]  right  1360.000
    eg_err      right  1620.000
    eg_eof      right  1750.000
    eg_sof      right  1880.000
    eg_valid    right  2010.000
    spi_cs_n    top    189.975
    spi_sclk    top    319.975
    spi_mosi    top    449.975
    spi_miso    top    710.000
    spi_miso_en top    713.050
    irq_n       top    840.000
    test_mode   top    1099.975
    scan_en     top    1229.975
    scan_in[0]  top    1489.975
    scan_in[1]  top    1619.975
    scan_out[0] top    1750.000
    scan_out[1] top    1880.000
    clk         bottom 59.975
    rst_n       bottom 319.975
}
set pin_shift [expr {($die_side - 2070.0) / 2.0}]

set placed_ports {}
foreach {port side position} $pin_positions {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        flow_fail "pins: no port $port"
    }
    set along [expr {$position + $pin_shift}]
    switch $side {
        left   { set layer $pin_layer_horizontal; set x 0; set y [snap $along 0.42] }
        right  { set layer $pin_layer_horizontal; set x $die_side; set y [snap $along 0.42] }
        top    { set layer $pin_layer_vertical; set x [snap $along $kit_site_width]; set y $die_side }
        bottom { set layer $pin_layer_vertical; set x [snap $along $kit_site_width]; set y 0 }
    }
    set size [expr {$layer eq $pin_layer_vertical ? $pin_size : [lreverse $pin_size]}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    lappend placed_ports $port
}

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getName] ni $placed_ports} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    flow_fail "pins: no position for [join $unplaced {, }]"
}
