# clocks

create_clock -name clk_core -period 8.573 [get_ports clk]

# the egress gate passes every second rising edge of clk, so its output rises at clk edges 1, 5, 9 and falls at 2, 6, 10.
# the clock is created on the gate's output because sign-off reads the layout flat.
set egress_gate [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1 && full_name =~ *u_egress_gate*"]
if {[llength $egress_gate] != 1} {
    error "func.sdc: expected one egress clock gate, found [llength $egress_gate]"
}
create_generated_clock -name clk_egress -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $egress_gate -filter "direction == output"]

# eg_clk is a register toggled on every clk edge, so its rising edges are those of clk_egress
create_generated_clock -name clk_egress_fwd -source [get_ports clk] -divide_by 2 [get_ports eg_clk]

create_clock -name clk_ingress -period 20.0 [get_ports in_clk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode

# functional operation: test clock muxes pass in_clk and spi_sclk, scan flops take D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the timer still lets clk reach the ingress and SPI flops through the muxes' test inputs under case analysis,
# and then counts two clocks on each of them. Those inputs carry no clock in this mode, so their arcs are cut.
set test_clock_muxes [get_cells -hierarchical * -filter "ref_name == sg13g2_mux2_2 && (full_name =~ *u_ingress_mux* || full_name =~ *u_spi_mux*)"]
if {[llength $test_clock_muxes] != 2} {
    error "func.sdc: expected the ingress and SPI clock muxes, found [llength $test_clock_muxes]"
}
set_disable_timing -from A1 -to X $test_clock_muxes

# variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# pads at the ports

set_driving_cell -lib_cell sg13g2_IOPadIn -pin p2c -from_pin pad [all_inputs]
set_load 0.039 [get_ports {eg_clk eg_data[*] eg_valid eg_sof eg_eof eg_err spi_miso irq_n scan_out[*]}]
set_load 0.029 [get_ports spi_miso_en]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# ingress, timed to the forwarded in_clk

set ingress [at_mean_arrival clk_ingress]
set ingress_inputs [get_ports {in_data[*] in_valid in_sof in_eof in_err}]
set_input_delay {*}$ingress -max 9.69 $ingress_inputs
set_input_delay {*}$ingress -min -0.02 $ingress_inputs

# egress, timed to eg_clk at its own port

set egress_outputs [get_ports {eg_data[*] eg_valid eg_sof eg_eof eg_err}]
set_output_delay -clock clk_egress_fwd -max 7.92 $egress_outputs
set_output_delay -clock clk_egress_fwd -min -1.65 $egress_outputs

# spi, mode 0: inputs sampled and spi_miso launched on the rising edge

set spi [at_mean_arrival clk_spi]
set_input_delay {*}$spi -max 18.69 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi -min -2.02 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi -max 26.14 [get_ports {spi_miso spi_miso_en}]
set_output_delay {*}$spi -min 0.0 [get_ports {spi_miso spi_miso_en}]

# interrupt and scan outputs, levels that must reach their pins within one core cycle

set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 4.53 [get_ports {irq_n scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {irq_n scan_out[*]}]

# test inputs, driven a quarter period after the clk edge

set_input_delay {*}$core -max 2.83 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.13 [get_ports {test_mode scan_en scan_in[*]}]

# crossings

# the reset is asynchronous to every clock and is released through the reset synchronizers.
# its paths are bounded by one core period so that assertion reaches each first stage within a cycle, and have no hold check.
set_max_delay 8.573 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the ingress FIFO passes Gray pointers and held words between clk_ingress and clk_core.
# one core period bounds the skew between pointer bits, and the synchronizers make hold meaningless.
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ingress]
set_false_path -hold -from [get_clocks clk_ingress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ingress]

# the SPI slave hands words to the core and back by a synchronized toggle, with the data held until it is taken.
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
