source flow/common/kit.tcl
set folder $::env(CORE_BUILD)/budgets
file mkdir $folder

# the chip's pad cells: 30 mA for egress, 16 mA for the other outputs, loaded as on the board
set netlist [open $folder/pads.v w]
puts $netlist {module pads (board_in, core_out, core_enable, board_pin, in_core, out_pad, slow_pad, tri_pad);
  input board_in, core_out, core_enable;
  output board_pin, in_core, out_pad, slow_pad, tri_pad;
  wire board;
  assign board_pin = board;
  sg13g2_buf_4 u_board (.A(board_in), .X(board));
  sg13g2_IOPadIn u_in (.pad(board), .p2c(in_core));
  sg13g2_IOPadOut30mA u_out (.c2p(core_out), .pad(out_pad));
  sg13g2_IOPadOut16mA u_slow (.c2p(core_out), .pad(slow_pad));
  sg13g2_IOPadTriOut16mA u_tri (.c2p(core_out), .c2p_en(core_enable), .pad(tri_pad));
endmodule}
close $netlist

set board_load 10.0
set core_slew 0.2
set core_input_load 0.005
set late 1.05
set early 0.95

proc arc {from to edge role} {
    set path [lindex [find_timing_paths -from $from -${edge}_to $to -path_delay max -corner $role -unconstrained] 0]
    return [expr {[$path data_arrival_time] * 1e9}]
}

define_corners slow fast
foreach role {slow fast} {
    read_liberty -corner $role [kit_io_lib $role]
    read_liberty -corner $role [kit_cell_lib $role]
}
read_verilog $folder/pads.v
link_design pads
set_load $board_load [get_ports {out_pad slow_pad tri_pad}]
set_load $core_input_load [get_ports in_core]
set_input_transition $core_slew [get_ports {core_out core_enable}]

foreach role {slow fast} {
    # input pad, from the board pin to the core port (the board driver's own delay cancels)
    set board_rise [arc [get_ports board_in] [get_ports board_pin] rise $role]
    set board_fall [arc [get_ports board_in] [get_ports board_pin] fall $role]
    set in(rise,$role) [expr {[arc [get_ports board_in] [get_ports in_core] rise $role] - $board_rise}]
    set in(fall,$role) [expr {[arc [get_ports board_in] [get_ports in_core] fall $role] - $board_fall}]
    set out(rise,$role) [arc [get_ports core_out] [get_ports out_pad] rise $role]
    set out(fall,$role) [arc [get_ports core_out] [get_ports out_pad] fall $role]
    set slow(rise,$role) [arc [get_ports core_out] [get_ports slow_pad] rise $role]
    set slow(fall,$role) [arc [get_ports core_out] [get_ports slow_pad] fall $role]
    set tri(rise,$role) [arc [get_ports core_out] [get_ports tri_pad] rise $role]
    set tri(fall,$role) [arc [get_ports core_out] [get_ports tri_pad] fall $role]
    puts [format "%-5s input pad   rise %.3f fall %.3f ns" $role $in(rise,$role) $in(fall,$role)]
    puts [format "%-5s output pad  rise %.3f fall %.3f ns at %.0f pF" $role $out(rise,$role) $out(fall,$role) $board_load]
    puts [format "%-5s 16 mA pad   rise %.3f fall %.3f ns at %.0f pF" $role $slow(rise,$role) $slow(fall,$role) $board_load]
    puts [format "%-5s tri pad     rise %.3f fall %.3f ns at %.0f pF" $role $tri(rise,$role) $tri(fall,$role) $board_load]
}

foreach cell {sg13g2_IOPadOut30mA/c2p sg13g2_IOPadOut16mA/c2p sg13g2_IOPadTriOut16mA/c2p sg13g2_IOPadTriOut16mA/c2p_en} {
    set pin [lindex [get_lib_pins */$cell] 0]
    puts [format "core load at %-28s %.4f pF" $cell [get_property $pin capacitance]]
}

# allowance for the core's own insertion delay, which counts at the pins but not from the mean arrival
set latency_slow 3.5
set latency_fast 2.0

proc worst {values} { return [tcl::mathfunc::max {*}$values] }

# inputs, sampled on the rising edge of a clock that enters through the same pad
set skew_late [worst [lmap role {slow fast} {
    expr {$late * max($in(rise,$role), $in(fall,$role)) - $early * $in(rise,$role)}}]]
set skew_early [worst [lmap role {slow fast} {
    expr {$late * $in(rise,$role) - $early * min($in(rise,$role), $in(fall,$role))}}]]

# outputs, for a clock that leaves through a pad of the same kind
set fwd_setup [worst [lmap role {slow fast} {
    expr {$late * max($out(rise,$role), $out(fall,$role)) - $early * $out(rise,$role)}}]]
set fwd_hold [worst [lmap role {slow fast} {
    expr {$late * $out(rise,$role) - $early * min($out(rise,$role), $out(fall,$role))}}]]

# outputs launched by a clock that enters through an input pad: spi_miso, irq_n and scan_out leave through the 16 mA
# push-pull pad; the tri-state pad's figure is printed for comparison only
set out_late [expr {$late * ($in(rise,slow) + max($slow(rise,slow), $slow(fall,slow)))}]
set tri_late [expr {$late * ($in(rise,slow) + max($tri(rise,slow), $tri(fall,slow)))}]
set pad_late [expr {$late * max($slow(rise,slow), $slow(fall,slow))}]

puts [format "input skew late %.3f early %.3f, forwarded output setup %.3f hold %.3f, output %.3f, tri-state output %.3f, 16 mA pad %.3f" \
    $skew_late $skew_early $fwd_setup $fwd_hold $out_late $tri_late $pad_late]

# the tester drives and strobes a quarter period after the clk edge at the pins
set shift_period 40.0
set core_period 8.573
set tester [expr {0.25 * $shift_period}]
set tester_func [expr {0.25 * $core_period}]
set budgets [list \
    ingress_input_max [expr {9.0 + $skew_late}] \
    ingress_input_min [expr {2.0 - $skew_early - $latency_fast}] \
    egress_output_max [expr {7.5 + $fwd_setup}] \
    egress_output_min [expr {-(1.0 + $fwd_hold)}] \
    spi_input_max [expr {18.0 + $skew_late}] \
    spi_input_min [expr {0.0 - $skew_early - $latency_fast}] \
    spi_output_max [expr {18.0 + $out_late + $latency_slow}] \
    spi_output_min 0.0 \
    test_input_max [expr {$tester + $skew_late}] \
    test_input_min [expr {$tester - $skew_early - $latency_fast}] \
    test_output_max [expr {$tester + $out_late + $latency_slow}] \
    test_output_min 0.0 \
    test_func_input_max [expr {$tester_func + $skew_late}] \
    test_func_input_min [expr {$tester_func - $skew_early - $latency_fast}] \
    level_output_max $pad_late \
    level_output_min 0.0]
set report [open $folder/budgets.txt w]
dict for {name value} $budgets {
    puts [format "%-20s %7.3f ns" $name $value]
    puts $report [format "%-20s %7.3f" $name $value]
}
close $report
