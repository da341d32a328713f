include = "signoff/port_slice.limits.toml"
design = "designs/port_slice.json"

[files]
synth = "build/port_slice/1_synth.v"
odb = "build/port_slice/6_final.odb"
gds = "build/port_slice/6_final.gds"

# The kit's behavioural model has other port names than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/port_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# Port budgets of the slice, from the Port budget document (functional mode)
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.195]

[[timing.port]]
name = ["in_valid", "in_data*", "in_last", "in_abort"]
modes = ["func"]
input_ns = [0.020, 0.355]

[[timing.port]]
name = ["tb_ns*"]
modes = ["func"]
input_ns = [0.020, 0.455]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.020, 0.600]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.520]

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["mac_ready"]
modes = ["func"]
input_ns = [0.020, 0.370]

[[timing.port]]
name = ["mac_valid", "mac_data*", "mac_last", "mac_keep*"]
modes = ["func"]
output_ns = [0.0, 0.370]

# Shift mode gives every port 40% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
