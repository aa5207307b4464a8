# scan_en to every SE pin and clock-gate test enable in the shift mode, at one
# corner, with the sign-off run's parasitics and effective constraints
# SCAN_EN_DB, SCAN_EN_SPEF, SCAN_EN_SDC (ns), SCAN_EN_CORNER (SS or FF), SCAN_EN_OUT
source $::env(FLOW_DIR)/common.tcl
set corner $::env(SCAN_EN_CORNER)
set delay [dict get {SS max FF min} $corner]

foreach library [vt_libraries $corner [concat $::env(SYNTH_VT) $::env(REPAIR_VT)]] {
  read_liberty $library
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(SCAN_EN_DB)
read_spef $::env(SCAN_EN_SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(SCAN_EN_SDC)
set_cmd_units -time ps -capacitance fF

# sinks of the scan_en tree, traced through its buffers
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set sinks {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] $master
    }
  }
}

# one path to each endpoint, names without escapes on both sides
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set slack_at [dict create]
foreach path $paths {
  dict set slack_at [string map {\\ ""} [get_full_name [$path pin]]] [sta::time_sta_ui [$path slack]]
}

set report [open $::env(SCAN_EN_OUT) w]
set counts [dict create flop 0 gate 0 other 0]
set missing 0
set worst ""
set worst_pin ""
foreach {pin master} $sinks {
  set kind [expr {[string match ICG* $master] ? "gate" : [string match *DF* $master] ? "flop" : "other"}]
  dict incr counts $kind
  if {![dict exists $slack_at $pin]} {
    incr missing
    puts $report "untimed $pin ($master)"
    continue
  }
  set slack [dict get $slack_at $pin]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
set check [dict get {max setup min hold} $delay]
if {$worst eq ""} {
  set verdict FAIL
  set worst_text "no path"
} else {
  set verdict [expr {$missing || $worst < 0 || [dict get $counts flop] == 0 ? "FAIL" : "PASS"}]
  set worst_text [format "worst %+.1f ps at %s" $worst $worst_pin]
}
puts $report [format "%s scan_en %s %s: %d SE pins of scan flops, %d clock-gate test enables, %d other, %d untimed, %s" \
  $verdict $corner $check [dict get $counts flop] [dict get $counts gate] [dict get $counts other] $missing $worst_text]
close $report
if {$verdict eq "FAIL"} {
  exit 1
}
