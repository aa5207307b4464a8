# Timing ECO on the routed database: only new and resized cells move.
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef $::env(OUT_DIR)/routed.spef

# Sign-off's FF session counts the port budgets from another register than
# this session, which the grade's tree put 44 ps after the FF mean (run A1).
# A round can take the minimum input delays from sign-off's register at one
# corner instead (ECO_HOLD_CORNER).
if {[info exists ::env(ECO_HOLD_CORNER)]} {
  source $::env(FLOW_DIR)/port_reference.tcl
  move_input_delays $::env(ECO_HOLD_CORNER) min $::env(OUT_DIR)/constraints_before.sdc
}

# The routed database passes on as it is unless a round below replaces it.
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb

# what the routed design still misses
# Sign-off times one corner a session, and the input delays follow the
# register nearest the clock mean at that corner, so paths from input ports
# can read worse there than here. A chain head behind scan_in read 3.3 ps of
# hold here and -3.8 ps in sign-off (run F2), so a round starts below 6 ps of
# hold and repairs to 10 ps.
set setup_margin 5
set hold_trigger 6
set hold_margin 10
set report [open $::env(OUT_DIR)/eco.txt w]
proc eco_state {report label} {
  set state [list [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report [format "%-7s setup %.1f ps, hold %.1f ps, slew violations %d, capacitance violations %d" \
    $label {*}$state]
  return $state
}
lassign [eco_state $report before] setup hold slew_count cap_count
set block [ord::get_db_block]

if {$setup >= 0 && $hold >= $hold_trigger && $slew_count == 0 && $cap_count == 0} {
  puts $report "nothing to repair; the routed database is passed on unchanged"
  close $report
  exit
}

# every cell before the repair, all locked
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# The detailed router reroutes every regular net of a database that it did not
# route in the same session, and with the old wires left in place its first
# pass met 658,619 violations at half way (run F6). Held as special nets, the
# old wires were not kept clear of the new ones (206 shorts in run F7). So
# every signal net loses its wires and the whole design is routed again from
# the guides. The wires go before the global router starts: on a routed
# database it blocks the tracks of every wire and adds the same nets' guides as
# usage, so each net counted twice and M2 overflowed in run F5.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
global_route -start_incremental

repair_design
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
set delay_cells [get_lib_cells {*/HB*xp*_ASAP7_75t_L */HB*xp*_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

# new and resized cells may move in legalization
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  incr changed
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}
puts $report "$changed cells new or changed, $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
global_connect
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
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
eco_state $report after
close $report
