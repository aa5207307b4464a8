include = "signoff/bseg.limits.toml"
design = "design.json"

# axi_clk is core_clk divided by two outside the block, with coincident rising edges
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/synth/bseg.v"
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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets released while it shifts; each still passes its two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en low"
