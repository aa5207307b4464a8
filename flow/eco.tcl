# Timing ECO on the routed database: only new and resized cells move, and
# only the nets on them lose their wires. eco_route.tcl routes them again.
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(ROUTE_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
read_spef $::env(OUT_DIR)/routed.spef

# The routed database passes on as it is unless a round below replaces it.
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
file delete $::env(OUT_DIR)/placed.odb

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

# every cell and its nets before the repair, all cells locked
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] $nets]
  $inst setPlacementStatus LOCKED
}

# On a routed design the global router takes every routed net's wires as
# blockages, and it also adds the routing stage's guides from the database as
# usage when the resizer asks for routes. Each net then counts twice, which
# overflowed M2 in run F5, so the guides go and the wires alone count.
foreach net [$block getNets] {
  $net clearGuides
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
  lappend changed $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}

# nets on new, resized or moved cells, and on cells the repair removed
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name cell} $before {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net_name [lindex $cell 2] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net_name $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
global_connect

# Pin access of the new cells for the routing session; every net is still
# regular here, since the router crashed writing access points back with the
# kept nets made special.
pin_access
puts $report "[llength $changed] cells new or changed, $removed removed, [dict size $touched] nets to route again"
close $report
save_checkpoint $::env(OUT_DIR)/placed.odb
