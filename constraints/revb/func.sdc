# Revision B (zevio_tex_revb), functional mode: the constraints of zevio_tex
# with every port budget tightened by 5 ps (input and output delays -max 5 ps
# larger, -min 5 ps smaller). The chip's clock tree is balanced to the mean
# insertion over all registers of release 1.2, and revision B may lie up to
# 5 ps from it at each corner; a block whose mean arrival drifts by that much
# moves every port time by as much, so the block pays for the drift inside
# its own budgets and the chip keeps its times when it swaps 1.2 for 1.3.

set_units -time ps -capacitance fF

# gpu_clk
create_clock -name gpu_clk -period 1000 [get_ports gpu_clk]
set_clock_uncertainty -setup 30 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# functional mode holds the scan shift enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the texel banks and tile macros have typical views only
set_timing_derate -cell_delay -early 0.90 [get_cells -filter "ref_name == fakeram_256x64" *]
set_timing_derate -cell_delay -late 1.10 [get_cells -filter "ref_name == fakeram_256x64" *]
set_timing_derate -cell_delay -early 0.90 [get_cells -filter "ref_name == fakeregfile_128x64" *]
set_timing_derate -cell_delay -late 1.10 [get_cells -filter "ref_name == fakeregfile_128x64" *]

# drivers and loads
set north_inputs [get_ports {pkt_valid pkt_data[*] sts_ready}]
set north_outputs [get_ports {pkt_ready sts_valid sts_data[*]}]
set south_inputs [get_ports {fill_valid fill_data[*] tld_valid tld_data[*] tfl_ready}]
set south_outputs [get_ports {fill_ready tld_ready tfl_valid tfl_data[*]}]
set west_inputs [get_ports {gpu_clk rst_n scan_en test_mode scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $north_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $south_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_load 3.0 $north_outputs
set_load 5.0 $south_outputs
set_load 4.0 $west_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gpu_clk]

# north edge, shader core
set_input_delay {*}$outside -max 455 $north_inputs
set_input_delay {*}$outside -min -5 $north_inputs
set_output_delay {*}$outside -max 455 $north_outputs
set_output_delay {*}$outside -min -5 $north_outputs

# south edge, L2 repeaters
set_input_delay {*}$outside -max 505 $south_inputs
set_input_delay {*}$outside -min -5 $south_inputs
set_output_delay {*}$outside -max 555 $south_outputs
set_output_delay {*}$outside -min -5 $south_outputs

# west edge, scan
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 505 $scan_inputs
set_input_delay {*}$outside -min -5 $scan_inputs
set_output_delay {*}$outside -max 505 $west_outputs
set_output_delay {*}$outside -min -5 $west_outputs

# rst_n is asynchronous at the pin and reaches only the first stage of the reset
# synchronizer, so every path from it is bounded to half a period instead of
# the port budget, and has no hold check
# Its input delay counts from the clock's edge at the pin and not from the
# register nearest the mean arrival, as the port budgets do: a reference
# register would bring its clock insertion (about 350 ps at SS) back into a
# bound that -ignore_clock_latency means to count without it, leaving the path
# some 130 ps, less than the delay cells that its hold in the shift mode needs
# against the on-chip variation of that insertion.
set_input_delay -clock gpu_clk -max 5 [get_ports rst_n]
set_input_delay -clock gpu_clk -min -5 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# staging file reads, from the file's registers into the filters' input registers
set staging_registers [get_pins -filter "is_register_clock == 1" u_staging.*/CLK]
set filter_registers [get_cells -of_objects [get_pins -filter "is_register_clock == 1" u_filter?.*/CLK]]
group_path -name staging -from $staging_registers -to $filter_registers
