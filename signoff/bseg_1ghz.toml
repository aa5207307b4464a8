include = "signoff/bseg_1ghz.limits.toml"
name = "bseg_1ghz"
design = "grades/1ghz/design.json"

# axi_clk is core_clk divided by two outside the block, with coincident rising edges
related_clocks = [["core_clk", "axi_clk"]]

# the flow's build folder (make's BUILD)
[vars]
build = "build/1ghz"

[files]
synth = "$build/synth/bseg.v"
odb = "$build/final/bseg.odb"
gds = "$build/final/bseg.gds"

# sign-off extraction with the flow's seven-layer rules, since OpenRCX reads
# the kit's ten-layer file wrongly on a seven-layer database (run X1)
[[corner]]
name = "SS"
rcx = "$build/tech/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/tech/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/tech/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/bseg_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bseg_1ghz_shift.sdc"]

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

[[allow]]
what = "constant_output"
names = ["axil_bresp", "col_tdata[99]", "col_tdata[100]", "col_tdata[101]", "col_tdata[102]", "col_tdata[103]", "col_tdata[104]", "col_tdata[105]", "col_tdata[106]", "col_tdata[107]", "col_tdata[108]", "col_tdata[109]", "col_tdata[110]", "col_tdata[111]", "col_tdata[112]", "col_tdata[113]", "col_tdata[114]", "col_tdata[115]", "col_tdata[116]", "col_tdata[117]", "col_tdata[118]", "col_tdata[119]", "col_tdata[120]", "col_tdata[121]", "col_tdata[122]", "col_tdata[123]", "col_tdata[124]", "col_tdata[125]", "col_tdata[126]", "col_tdata[127]"]
reason = "writes always answer OKAY, and bits 127:99 of every collector beat are zero in the state word and in the ring records"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "md_data[59]", "md_data[60]", "md_data[61]", "md_data[62]", "md_data[63]"]
reason = "registers are word-addressed, so address bits 1:0 are ignored, and metadata bits 63:59 are reserved"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; functional mode holds scan_en low"
