# Routing of the ECO round: only the nets that eco.tcl left without wires.
source $::env(FLOW_DIR)/common.tcl
if {![file exists $::env(OUT_DIR)/placed.odb]} {
  exit
}
load_checkpoint $::env(OUT_DIR)/placed.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# The detailed router reroutes every regular net of a database that it did not
# route in the same session (runs F2 and F6). Every net that keeps its wires is
# made special for the route, so the router takes them as fixed shapes. The
# router then deletes the wires of special nets when it writes its result,
# so each is copied to a free wire first and attached again afterwards.
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  dict set held $net $copy
  $net setSpecial
}
set report [open $::env(OUT_DIR)/eco.txt a]
puts $report "[dict size $held] nets keep their wires"
detailed_route -no_pin_access -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
dict for {net copy} $held {
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
}
if {[file size $::env(OUT_DIR)/route_drc.rpt] > 0} {
  error "routing violations left, see route_drc.rpt"
}
if {[check_antennas -report_file $::env(OUT_DIR)/antenna.rpt] > 0} {
  error "antenna violations, see antenna.rpt"
}

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb

# timing after the round, extracted after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/eco.spef
read_spef $::env(OUT_DIR)/eco.spef
puts $report [format "after   setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
  [sta::worst_slack -max] [sta::worst_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report
