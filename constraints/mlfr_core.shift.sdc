# clocks

# every flop of the four domains shifts on clk: the test clock muxes select it and the egress gate is held open.
create_clock -name clk_core -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode

# shift: the test clock muxes select clk, the reset bypass is on, and every scan flop takes SCD
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# tester, which drives the inputs and strobes the outputs a quarter period after the clk edge at the pins

set tester [at_mean_arrival clk_core]
set inputs [get_ports {in_data[*] in_valid in_sof in_eof in_err spi_mosi spi_cs_n test_mode scan_en scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$tester -max 10.69 $inputs
set_input_delay {*}$tester -min 7.98 $inputs
set_output_delay {*}$tester -max 18.14 $outputs
set_output_delay {*}$tester -min 0.0 $outputs

# reset

# rst_n is held high while shifting and reaches every flop through the test bypass of the reset synchronizers.
# its paths are bounded by one functional core period, as in the functional mode, and have no hold check.
set_max_delay 8.573 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
