# Worst path of each path class in one corner, on the final database with the
# sign-off run's parasitics and effective constraints of the func mode.
# PATH_DB, PATH_SPEF, PATH_SDC, PATH_CORNER (SS or FF), PATH_OUT
source $::env(FLOW_DIR)/common.tcl
set corner $::env(PATH_CORNER)
foreach library [vt_libraries $corner [concat $::env(SYNTH_VT) $::env(REPAIR_VT)]] {
  read_liberty $library
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
# The sign-off constraints are written in ns.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(PATH_SDC)
set_cmd_units -time ps -capacitance fF

set macros [get_cells -filter "is_memory"]
set registers [all_registers -edge_triggered]
sta::redirect_file_begin $::env(PATH_OUT)
proc worst {label args} {
  puts "== $label"
  report_checks {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

if {$corner eq "SS"} {
  worst "macro to register" -path_delay max -from $macros -to $registers
  worst "register to register" -path_delay max -from $registers -to $registers
  worst "register to macro" -path_delay max -from $registers -to $macros
  worst "input to register" -path_delay max -from [all_inputs] -to $registers
  worst "register to output" -path_delay max -from $registers -to [all_outputs]
} else {
  worst "any path, hold" -path_delay min
  worst "register to macro, hold" -path_delay min -to $macros
}
sta::redirect_file_end
