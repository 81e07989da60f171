include = "signoff/mimo_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mimo_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mimo_decoder/base/6_final.odb"
gds = "build/flow/results/asap7/mimo_decoder/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
