source $::env(FLOW_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/grid_tracks.tcl
load_checkpoint $::env(ECO_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill, in every threshold flavor that the cells use
set fill_cells {}
foreach vt [concat $::env(SYNTH_VT) $::env(REPAIR_VT)] {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $::env(OUT_DIR)/placement_check.rpt

# final database and hand-off views
set name $::env(DESIGN_NAME)
save_checkpoint $::env(OUT_DIR)/$name.odb
write_def $::env(OUT_DIR)/$name.def
write_verilog $::env(OUT_DIR)/$name.v
write_sdc $::env(OUT_DIR)/$name.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TECH_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$name.spef
read_spef $::env(OUT_DIR)/$name.spef

# reports
set report_dir $::env(OUT_DIR)
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/hold_paths.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt
source $::env(SCRIPTS_DIR)/clock_report.tcl
clock_report $report_dir/clock_report.txt
set worst [grid_track_shares $report_dir/grid_tracks.txt {M6 M7} 30]
if {$worst > 30} {
  error "the grid takes [format %.1f $worst]% of a layer's tracks"
}
