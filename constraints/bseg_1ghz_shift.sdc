# bseg 1 GHz grade, scan shift mode (ps, fF)

# clocks, both shifted at 100 MHz
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# Every pin of the clock trees stays under 150 ps at every corner, so that
# the tree's edges use at most 15% of the core cycle; make signoff measures
# it at each corner and mode.
set_max_transition -clock_path 150 [all_clocks]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester drives both clock pins apart, so they can differ by up to 20 ps.
# Paths between the clocks carry that on top of the usual uncertainty, both ways.
set clock_pin_skew 20
set_clock_uncertainty -from core_clk -to axi_clk -setup [expr {30 + $clock_pin_skew}]
set_clock_uncertainty -from axi_clk -to core_clk -setup [expr {30 + $clock_pin_skew}]
set_clock_uncertainty -from core_clk -to axi_clk -hold [expr {8 + $clock_pin_skew}]
set_clock_uncertainty -from axi_clk -to core_clk -hold [expr {8 + $clock_pin_skew}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# scan: chains 0 to 6 on core_clk, chain 7 on axi_clk
# scan_en has no case analysis in this mode, so that its switch into and out
# of shift is timed to every SE pin and clock-gate test enable. With it free,
# the capture paths through D are timed at the shift clock as well.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]

# metadata and collector, core_clk
set core_inputs [get_ports {md_valid md_data[*] col_req_valid col_req_flow[*] col_tready}]
set core_outputs [get_ports {md_ready col_req_ready col_tvalid col_tdata[*] col_tlast}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI4-Lite, axi_clk
set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axi_outside -max 4000 $axil_inputs
set_input_delay {*}$axi_outside -min 0 $axil_inputs
set_output_delay {*}$axi_outside -max 4000 $axil_outputs
set_output_delay {*}$axi_outside -min 0 $axil_outputs

# resets
# Both resets are asynchronous and reach only the two-stage reset
# synchronizers. The wire to them is bounded by one core_clk period, as in
# functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
# Removal is not checked, because the synchronizers resolve a release that
# lands near a clock edge.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
