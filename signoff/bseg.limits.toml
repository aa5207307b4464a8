# Arugula-BSEG, the per-flow burst segmenter: the specification's limits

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

# macro power at full load, for power and static IR drop (estimates)
[power.macro_mw]
fakeram7_2048x39 = 4.0
fakeram_256x128 = 3.0
fakeregfile_64x64 = 2.0

# clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

# clocks: scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ports: functional mode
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

# outline fixed at RTL freeze: 1.3 : 1, the frozen scan netlist's cells and
# macros at 53% of the core, die 257.634 x 198.180 um
[[goal]]
figure = "die_area_um2"
min = 51000
max = 51060
