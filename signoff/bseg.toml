include = "signoff/bseg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/bseg_scan.v"
odb = "build/flow/final/bseg.odb"
gds = "build/flow/final/bseg.gds"

[[mode]]
name = "func"
sdc = ["constraints/bseg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bseg_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
