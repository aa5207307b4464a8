# ECO database from the spliced DEF
source $::env(FLOW_DIR)/common.tcl
read_lefs
read_def $::env(ROUTED_DEF)

# A database read from DEF has no supply rules, and the finishing stage
# connects its fill by them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
