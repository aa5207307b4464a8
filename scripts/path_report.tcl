# Worst path of each path class in one corner, on the final database with the
# sign-off run's parasitics and effective constraints of the func mode.
# PATH_DB, PATH_SPEF, PATH_SDC, PATH_CORNER (SS or FF), PATH_OUT, PATH_SDC_UNIT (ns)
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
# The sign-off constraints are written in ns, the hand-off ones in ps.
set sdc_time_unit [expr {[info exists ::env(PATH_SDC_UNIT)] ? $::env(PATH_SDC_UNIT) : "ns"}]
set_cmd_units -time $sdc_time_unit -capacitance fF
read_sdc $::env(PATH_SDC)
set_cmd_units -time ps -capacitance fF

set macros [get_cells -filter "is_memory"]
set registers [all_registers -edge_triggered]
sta::redirect_file_begin $::env(PATH_OUT)
proc worst {label args} {
  puts "== $label"
  report_checks {*}$args -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# worst slack of each port group, for the integration notes
proc port_slack {way delay ports} {
  if {$way eq "in"} {
    set paths [find_timing_paths -path_delay $delay -from $ports -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $delay -to $ports -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "no $delay path for $way ports [get_full_name [lindex $ports 0]]"
  }
  set slacks {}
  foreach path $paths {
    lappend slacks [$path slack]
  }
  return [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}

set port_groups {md_ {md_*} col_ {col_*} axil_ {axil_*} scan_ {scan_*}}
set port_delay [expr {$corner eq "SS" ? "max" : "min"}]
puts "== port groups, $port_delay"
foreach {label pattern} $port_groups {
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  puts [format "%-8s in %8s  out %8s" $label [port_slack in $port_delay $inputs] [port_slack out $port_delay $outputs]]
}

if {$corner eq "SS"} {
  worst "macro to register" -path_delay max -from $macros -to $registers
  worst "register to register" -path_delay max -from $registers -to $registers
  worst "register to macro" -path_delay max -from $registers -to $macros
  worst "input to register" -path_delay max -from [all_inputs] -to $registers
  worst "register to output" -path_delay max -from $registers -to [all_outputs]
  worst "axi_clk register to register" -path_delay max -from [all_registers -clock axi_clk] \
    -to [all_registers -clock axi_clk]
  worst "core_clk to axi_clk" -path_delay max -from [all_registers -clock core_clk] \
    -to [all_registers -clock axi_clk]
  worst "axi_clk to core_clk" -path_delay max -from [all_registers -clock axi_clk] \
    -to [all_registers -clock core_clk]
} else {
  worst "any path, hold" -path_delay min
  worst "register to macro, hold" -path_delay min -to $macros
}
sta::redirect_file_end
