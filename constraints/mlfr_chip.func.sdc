# clocks

create_clock -name clk_core -period 8.573 [get_ports clk]
create_clock -name clk_ingress -period 20.0 [get_ports in_clk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]

# the block's abstract has no pin for its egress clock gate, so clk_egress stands where eg_clk leaves the block,
# on the same rising edges as the gate output
create_generated_clock -name clk_egress -source [get_ports clk] -divide_by 2 [get_pins u_core/eg_clk]
create_generated_clock -name clk_egress_fwd -source [get_pins u_core/eg_clk] -divide_by 1 [get_ports eg_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode

# functional operation: the test clock muxes pass in_clk and spi_sclk, scan flops take D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# variation

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# ingress, against in_clk at its pin

set ingress_inputs [get_ports {in_data[*] in_valid in_sof in_eof in_err}]
set_input_delay -clock clk_ingress -max 9.0 $ingress_inputs
set_input_delay -clock clk_ingress -min 2.0 $ingress_inputs

# egress, against eg_clk at its pin

set egress_outputs [get_ports {eg_data[*] eg_valid eg_sof eg_eof eg_err}]
set_output_delay -clock clk_egress_fwd -max 7.5 $egress_outputs
set_output_delay -clock clk_egress_fwd -min -1.0 $egress_outputs

# the abstract relates the egress outputs to clk, but their registers change only on the clk edges on which
# eg_clk rises, every second one: setup is taken at the next eg_clk edge and hold at the launching one
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to $egress_outputs
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to $egress_outputs

# spi, mode 0: inputs sampled and spi_miso launched on the rising edge of spi_sclk at its pin

set_input_delay -clock clk_spi -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock clk_spi -max 18.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# interrupt

# irq_n is a level that the host samples asynchronously, so it has a bound of two core periods from the clk pin
# and no hold check
set_max_delay 17.146 -to [get_ports irq_n]
set_false_path -hold -to [get_ports irq_n]

# test

set_input_delay -clock clk_core -max 2.143 [get_ports {scan_in[*]}]
set_input_delay -clock clk_core -min 2.143 [get_ports {scan_in[*]}]

# in this mode scan_in has a bound of one core period from the pin and no hold check. With scan_en at 0 it reaches
# only the scan data pin of each chain's first flop, which then takes D (make scan-data-proof), while the kit's
# Liberty keeps that pin's setup and hold checks whatever the scan enable, on clk_ingress for chain 0.
set_max_delay 8.573 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# scan_out shows the last flop of its chain, which nothing samples in functional operation, so it is bounded
# as irq_n is
set_max_delay 17.146 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# reset

# rst_n is asynchronous to every clock and is released through the block's reset synchronizers; one core
# period bounds its assertion, and it has no hold check
set_max_delay 8.573 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
