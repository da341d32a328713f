include = "signoff/cardoon_tre.limits.toml"
design = "design.json"
# The top is about four times the slice: its tools get three times the time-outs
patience = 3

[files]
synth = "build/cardoon_tre/1_synth.v"
odb = "build/cardoon_tre/6_final.odb"
gds = "build/cardoon_tre/6_final.gds"

# The kit's behavioural model has other port names than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cardoon_tre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cardoon_tre.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# The hardened port slice, from its own run of make signoff-port_slice
[[macro]]
name = "port_slice"
lef = "build/port_slice/views/port_slice.lef"
gds = "build/port_slice/6_final.gds"
lib = { slow = "build/port_slice/views/port_slice_ss.lib", typical = "build/port_slice/views/port_slice_tt.lib", fast = "build/port_slice/views/port_slice_ff.lib" }

# Scan ports in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The shift constraints keep the functional budgets on the other ports
[[timing.port]]
name = ["s_axis_*", "mac*"]
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Register crossing between mgmt_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.u_crossing.request_level", "u_mgmt.u_crossing.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.access_write", "u_mgmt.access_address", "u_mgmt.access_wdata", "u_mgmt.cross_response"]
reason = "held request and response words, loaded only while the handshake is idle and read after its synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own two-stage synchronizer"
