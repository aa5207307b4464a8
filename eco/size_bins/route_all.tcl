# Whole-design route of the patched database, taken when the partial route
# does not close: every signal net loses its wires and is routed again, as in
# release 1.0's timing ECO round (runs F6 and F8).
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(PATCH_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "route_all: $rerouted nets lose their wires"

global_route -congestion_report_file $::env(OUT_DIR)/congestion_all.rpt
detailed_route -output_drc $::env(OUT_DIR)/route_all_drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::env(OUT_DIR)/route_all_drc.rpt] > 0} {
  error "routing violations left, see route_all_drc.rpt"
}
if {[check_antennas -report_file $::env(OUT_DIR)/antenna.rpt] > 0} {
  error "antenna violations, see antenna.rpt"
}
write_def $::env(OUT_DIR)/routed_all.def
