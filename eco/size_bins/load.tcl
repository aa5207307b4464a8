# ECO database from the routed DEF
source $::env(FLOW_DIR)/common.tcl
read_lefs
read_def $::env(ROUTED_DEF)

# A database read from DEF has no supply rules, and the finishing stage
# connects its fill by them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb

# Slew repair by threshold flavor. The drivers of nets over the slew limit
# at SS take the SLVT flavor of the same cell, which has the same footprint
# and pins, so no cell moves and no wire changes.
read_libraries
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/load.spef
read_spef $::env(OUT_DIR)/load.spef
set db [ord::get_db]
set block [ord::get_db_block]
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set swapped {}
foreach {line name pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $violators] {
  set load [$block findInst $name]
  if {$load eq "NULL"} {
    set load [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$load eq "NULL" || [$load findITerm $pin] eq "NULL" || [[$load findITerm $pin] getNet] eq "NULL"} {
    error "slew violation at $name/$pin, a pin that is not in the database"
  }
  foreach driver [[[$load findITerm $pin] getNet] getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set fast [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    if {$fast ne [[$inst getMaster] getName] && [$db findMaster $fast] ne "NULL" && [$inst getName] ni $swapped} {
      $inst swapMaster [$db findMaster $fast]
      lappend swapped [$inst getName]
    }
  }
}
puts "load: [llength $swapped] drivers to SLVT: $swapped"
if {[sta::max_slew_violation_count] > 0} {
  error "[sta::max_slew_violation_count] slew violations left after the flavor swap"
}
# A database saved after extraction lost wires in the GDS (run E1), so it is
# saved again only when a cell was swapped.
if {[llength $swapped]} {
  save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
}
