# Revision B (zevio_tex_revb), scan shift mode: the constraints of zevio_tex
# with every port budget tightened by 5 ps (input and output delays -max 5 ps
# larger, -min 5 ps smaller). The chip's clock tree is balanced to the mean
# insertion over all registers of release 1.2, and revision B may lie up to
# 5 ps from it at each corner; a block whose mean arrival drifts by that much
# moves every port time by as much, so the block pays for the drift inside
# its own budgets and the chip keeps its times when it swaps 1.2 for 1.3.

set_units -time ps -capacitance fF

# gpu_clk at the scan shift rate
create_clock -name gpu_clk -period 10000 [get_ports gpu_clk]
set_clock_uncertainty -setup 30 [get_clocks gpu_clk]
set_clock_uncertainty -hold 8 [get_clocks gpu_clk]

# scan test with the reset synchronizer bypassed; scan_en is left free, so that
# shift, the first capture after it and the scan_en tree to the flops and the
# clock gates are all timed
set_case_analysis 1 [get_ports test_mode]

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

# north and south edges, tester
set edge_inputs [concat $north_inputs $south_inputs]
set edge_outputs [concat $north_outputs $south_outputs]
set_input_delay {*}$outside -max 5005 $edge_inputs
set_input_delay {*}$outside -min -5 $edge_inputs
set_output_delay {*}$outside -max 5005 $edge_outputs
set_output_delay {*}$outside -min -5 $edge_outputs

# west edge, scan chains, scan enable and the bypassed reset
set scan_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5005 $scan_inputs
set_input_delay {*}$outside -min -5 $scan_inputs
set_output_delay {*}$outside -max 5005 $west_outputs
set_output_delay {*}$outside -min -5 $west_outputs
