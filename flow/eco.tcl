# Timing ECO round on the routed database: only new and resized cells move,
# and only nets whose pins changed are routed again.
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules

set block [ord::get_db_block]
remove_fillers

# remember every cell and its connections before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  $inst setPlacementStatus LOCKED
}

global_route -start_incremental
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 5
set_dont_use $slvt_cells
set delay_cells [get_lib_cells {*/HB*xp*_ASAP7_75t_L */HB*xp*_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells

# unlock the resized cells so that legalization may move them
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  $inst setPlacementStatus PLACED
}
detailed_placement

# Nets on new or changed cells lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental
global_connect
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64

set fill_cells {}
foreach vt [concat $::env(SYNTH_VT) $::env(REPAIR_VT)] {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $::env(OUT_DIR)/placement_check.rpt

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(OUT_DIR)/$::env(DESIGN_NAME).v
