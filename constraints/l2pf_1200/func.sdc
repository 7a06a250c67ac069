# l2pf 1.2 GHz grade, functional mode, times in ps and loads in fF

set period 833

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Functional mode holds the scan enable low, so the scan muxes and the clock gates' test inputs stay out of timing.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files come with a typical view only, so their own delays get 10% either way for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# core side, west edge
set_input_delay {*}$outside -max 455 [get_ports train_*]
set_input_delay {*}$outside -min 0 [get_ports train_*]
set_input_delay {*}$outside -max 420 [get_ports {squash_* retire_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {squash_* retire_* rst_n}]

# L2 request channel, east edge
set_input_delay {*}$outside -max 332.5 [get_ports l2req_ready]
set_input_delay {*}$outside -min 0 [get_ports l2req_ready]
set_output_delay {*}$outside -max 332.5 [get_ports {l2req_valid l2req_line* l2req_epoch*}]
set_output_delay {*}$outside -min 0 [get_ports {l2req_valid l2req_line* l2req_epoch*}]

# configuration channel, east edge
set_input_delay {*}$outside -max 367.5 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_output_delay {*}$outside -max 367.5 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]

# scan, south edge
set scan_budget [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
