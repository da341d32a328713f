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
