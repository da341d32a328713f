# Port slice, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 853 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its instances are derated 10% at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine edge. rst_n fans out to every register behind it in the same cycle,
# so it gets the short top-side share of a reset register beside the pin.
set_input_delay {*}$outside -max 195 [get_ports rst_n]
set_input_delay {*}$outside -max 355 [get_ports {in_valid in_data[*] in_last in_abort}]
set_input_delay {*}$outside -max 455 [get_ports {tb_ns[*]}]
# The configuration and scan ports of the outer slices are the spine's
# longest wires, so after flat timing they take more of the cycle on the
# top side (Port slice budget, section Rebudget)
set_input_delay {*}$outside -max 600 [get_ports {cfg_enable cfg_speed[*] cfg_start[*]}]
set_input_delay {*}$outside -max 520 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n in_valid in_data[*] in_last in_abort tb_ns[*] cfg_enable cfg_speed[*] cfg_start[*] scan_in[*]}]
set_output_delay {*}$outside -max 335 [get_ports in_ready]
set_output_delay {*}$outside -max 410 [get_ports {sts_late sts_discard}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {in_ready sts_late sts_discard scan_out[*]}]

# MAC edge. mac_ready drives the output stage in the same cycle.
set_input_delay {*}$outside -max 370 [get_ports mac_ready]
set_input_delay {*}$outside -min 20 [get_ports mac_ready]
set_output_delay {*}$outside -max 370 [get_ports {mac_valid mac_data[*] mac_last mac_keep[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mac_valid mac_data[*] mac_last mac_keep[*]}]
