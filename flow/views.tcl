# Hand-off views of the final database: abstract LEF, and a Liberty timing
# model for one corner. A session holds one corner only, because with several
# loaded the fast model gets the slow clock-to-output.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(FINAL_ODB)
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library [vt_libraries $corner [concat $::env(SYNTH_VT) $::env(REPAIR_VT)]] {
  read_liberty $library
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}

# The model is timed from the functional SDC without its driving cell, which
# the model would otherwise count into every input arc.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $::env(OUT_DIR)/views_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $::env(OUT_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FINAL_ODB)].spef

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(OUT_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$name.lef
}
