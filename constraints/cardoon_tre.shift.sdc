# Cardoon-TRE top, scan shift mode (ps, fF)

# Clocks. Both shift at 100 MHz from their own pins.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is high in shift mode
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# Scan chains: 0 to 18 shift on clk and 19 on mgmt_clk
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend main_scan_inputs [get_ports scan_in[$chain]]
  lappend main_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$main -max 3000 $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max 3000 $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$management -max 3000 [get_ports {scan_in[19]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$management -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[19]}]

# Functional ports keep their budgets, so that no path is left unconstrained
set main_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast mac*_tready}]
set main_outputs [get_ports {s_axis_tready s_axis_credit[*] mac*_tvalid mac*_tdata[*] mac*_tlast mac*_tkeep[*]}]
set_input_delay {*}$main -max 385 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 385 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$management -max 2000 $register_inputs
set_input_delay {*}$management -min 0 $register_inputs
set_output_delay {*}$management -max 2000 $register_outputs
set_output_delay {*}$management -min 0 $register_outputs

# Resets are asynchronous at the pins and enter through two-stage
# synchronizers, so only the wire to the first stage is bounded
set_max_delay 853 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# The shift clocks come from two tester pins of unknown phase, and no chain
# crosses between them, so the register crossings keep their functional
# bound and have no hold check
set_max_delay 853 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
