include = "signoff/lsq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/lsq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lsq/base/6_final.odb"
gds = "build/flow/results/asap7/lsq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lsq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
