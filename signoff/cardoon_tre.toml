include = "signoff/cardoon_tre.limits.toml"
design = "design.json"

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
