# The router's own checker on the spliced DEF, every net routed
source $::env(FLOW_DIR)/common.tcl
read_lefs
read_def $::env(MARKER_DEF)
drt::check_drc -output_file $::env(OUT_DIR)/markers.rpt
