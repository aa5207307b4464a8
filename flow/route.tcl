source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(CTS_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# layers: signals on M2 to M7, clocks from M4
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# global route, then repair on its parasitics
pin_access
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
estimate_parasitics -global_routing
repair_design
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 5
set_dont_use $slvt_cells
set delay_cells [get_lib_cells {*/HB*xp*_ASAP7_75t_L */HB*xp*_ASAP7_75t_R}]
unset_dont_use $delay_cells
# Hold lost about 5 ps from these parasitics to the routed, extracted design
# (run F1), so the margin is twice that.
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion_incremental.rpt
global_connect
report_worst_slack -max -digits 1 > $::env(OUT_DIR)/global_route_slack.rpt
report_worst_slack -min -digits 1 >> $::env(OUT_DIR)/global_route_slack.rpt
save_checkpoint $::env(OUT_DIR)/global_route.odb

# detailed routing, on the layers set above
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# The kit states no antenna rules and has no diode cell, so there is nothing
# to repair; the check still runs and stops the stage if it finds a violation.
if {[check_antennas -report_file $::env(OUT_DIR)/antenna.rpt] > 0} {
  error "antenna violations, see antenna.rpt"
}

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
