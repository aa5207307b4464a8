source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(PDN_ODB)

# global placement
# The cells fill only a fifth of the space that the macros leave, so a
# moderate density keeps clusters tight without crowding the channels.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan chains by location
source $::env(FLOW_DIR)/stitch.tcl

save_checkpoint $::env(OUT_DIR)/global.odb
