# Scratch routing session: every net that keeps its wires is a special net,
# so the router treats its shapes as fixed and routes only the nets listed.
source $::env(FLOW_DIR)/common.tcl
read_lefs
read_def $::env(HELD_DEF)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_def $::env(OUT_DIR)/routed.def
if {[file size $::env(OUT_DIR)/route_drc.rpt] > 0} {
  error "routing violations left, see route_drc.rpt"
}
