source $::env(FLOW_DIR)/common.tcl
source $::env(SCRIPTS_DIR)/grid_tracks.tcl
load_checkpoint $::env(FLOORPLAN_ODB)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 keeps the kit's stock width and pitch, over the macros too. M6 at the
# stock pitch feeds the M5 straps over the small histogram macros, where the
# drop peaks; at 10.8 um it reached 3.0% there. M6 then takes 14% of its
# tracks and M7 6%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: the M5 straps land on their M4 supply pins
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# checks
set failures {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(OUT_DIR)/grid_$net.rpt} message]} {
    lappend failures "$net: $message"
  }
}
set worst [grid_track_shares $::env(OUT_DIR)/grid_tracks.txt {M6 M7} 30]
if {$worst > 30} {
  lappend failures "the grid takes [format %.1f $worst]% of a layer's tracks"
}
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "power grid checks failed"
}

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
