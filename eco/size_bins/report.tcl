# Worst slack of each path group, and the paths into the changed registers,
# on a final database with its own parasitics
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(REPORT_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(REPORT_ODB)].spef
set out $::env(REPORT_OUT)

report_checks -path_delay max -corner SS -group_path_count 1 -format end -digits 1 > $out.groups.rpt
report_checks -path_delay min -corner FF -group_path_count 1 -format end -digits 1 >> $out.groups.rpt

set changed_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0]
  if {$name in $::env(ECO_REGISTERS)} {
    lappend changed_pins [get_pins [$inst getName]/D]
  }
}
if {[llength $changed_pins] != [llength $::env(ECO_REGISTERS)]} {
  error "[llength $changed_pins] of [llength $::env(ECO_REGISTERS)] changed registers found"
}
report_checks -path_delay max -corner SS -to $changed_pins -group_path_count 7 -endpoint_path_count 1 \
  -format end -digits 1 > $out.changed.rpt
report_checks -path_delay min -corner FF -to $changed_pins -group_path_count 7 -endpoint_path_count 1 \
  -format end -digits 1 >> $out.changed.rpt
