# Cardoon-TRE top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 853 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# Storage input from the DMA
set storage_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}]
set storage_outputs [get_ports {s_axis_tready s_axis_credit[*]}]
set_input_delay {*}$main -max 385 $storage_inputs
set_input_delay {*}$main -min 0 $storage_inputs
set_output_delay {*}$main -max 385 $storage_outputs
set_output_delay {*}$main -min 0 $storage_outputs

# MAC links
set mac_inputs [get_ports {mac*_tready}]
set mac_outputs [get_ports {mac*_tvalid mac*_tdata[*] mac*_tlast mac*_tkeep[*]}]
set_input_delay {*}$main -max 340 $mac_inputs
set_input_delay {*}$main -min 0 $mac_inputs
set_output_delay {*}$main -max 340 $mac_outputs
set_output_delay {*}$main -min 0 $mac_outputs

# Management register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$management -max 2000 $register_inputs
set_input_delay {*}$management -min 0 $register_inputs
set_output_delay {*}$management -max 2000 $register_outputs
set_output_delay {*}$management -min 0 $register_outputs

# Scan ports carry no data in this mode but keep their shift budgets.
# Chains 0 to 18 shift on clk and chain 19 on mgmt_clk.
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend main_scan_inputs [get_ports scan_in[$chain]]
  lappend main_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$main -max 400 $main_scan_inputs
set_input_delay {*}$main -min 0 $main_scan_inputs
set_output_delay {*}$main -max 400 $main_scan_outputs
set_output_delay {*}$main -min 0 $main_scan_outputs
set_input_delay {*}$management -max 2000 [get_ports {scan_in[19]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$management -max 2000 [get_ports {scan_out[19]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[19]}]

# Resets are asynchronous at the pins and enter through two-stage
# synchronizers, so only the wire to the first stage is bounded
set_max_delay 853 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# Register crossing from mgmt_clk to clk: the request level into its
# synchronizer and the held request word, which stays unchanged until the
# level has crossed. The clocks are asynchronous, so there is no hold check.
set_max_delay 853 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Register crossing from clk to mgmt_clk: the acknowledge level into its
# synchronizer and the held response word, under the same rule
set_max_delay 853 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
