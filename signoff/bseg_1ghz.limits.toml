# Arugula-BSEG, 1 GHz grade: the specification's limits
# Release 1.1's function on release 1.0's outline and pins; the core clock
# rises from 900 MHz to 1 GHz and everything else stays as in the release.

kind = "block"
kit = "asap7"

# planned size: a ceiling of twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# corners: core clock at SS (0.63 V, 100 C), hold also at FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# macro power at full load (estimates), the 900 MHz figures scaled to 1 GHz
[power.macro_mw]
fakeram7_2048x39 = 4.45
fakeram_256x128 = 3.34
fakeregfile_64x64 = 2.23

# clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: functional mode, the same budgets in ps as the release, since the
# neighbours' delays to and from the boundary do not shrink with our clock
[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ports: scan shift, tester budgets at 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# sustained throughput with flows spread over the banks: one packet per cycle
[[goal]]
figure = "bench_packets_per_kilocycle"
min = 1000

# the release's outline, so that the grade drops into the same place on the
# chip: die 257.634 x 198.180 um
[[goal]]
figure = "die_area_um2"
min = 51000
max = 51060
