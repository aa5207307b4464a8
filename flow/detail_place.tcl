source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(GLOBAL_ODB)
estimate_parasitics -placement

# ports and electrical repair
buffer_ports
repair_design
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
detailed_placement
estimate_parasitics -placement

# Setup repair is the one step allowed to swap cells to SLVT, so that the
# flavor goes only where a path needs it.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ* */DHL* */DLL* */ICG*}]
repair_timing -setup -setup_margin 20 -repair_tns 100
set_dont_use $slvt_cells

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(OUT_DIR)/placement_check.rpt
global_connect
estimate_parasitics -placement

# reports at SS, ideal clocks
set report_dir $::env(OUT_DIR)
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout input_pins} \
  -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -corner SS -path_group core_clk -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $report_dir/core_clk_endpoints.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt
report_cell_usage -verbose -file $report_dir/cell_usage.rpt

# CI checks: unconstrained endpoints, clocks, loops, and supplies
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]
set failures {}
if {$setup_problems ne ""} {
  lappend failures "check_setup: $setup_problems"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    lappend failures "$net: $message"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "placement checks failed"
}

write_verilog $::env(OUT_DIR)/$::env(DESIGN_NAME).v
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
