# Slew at every pin of the clock trees in one corner and mode, on the final
# database with its parasitics. Fails where a pin is over the limit.
# SLEW_DB, SLEW_SPEF, SLEW_CORNER, SLEW_MODE, SLEW_SDC, SLEW_LIMIT_PS, SLEW_OUT
source $::env(FLOW_DIR)/common.tcl

set limit $::env(SLEW_LIMIT_PS)
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)

# clock-tree pins, traced forward from the clock ports through buffers,
# inverters and clock gates to the register and macro clock pins
proc clock_tree_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set pending {}
  foreach port {core_clk axi_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $pin_name
      if {[$iterm isOutputSignal]} continue
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        lappend pending [$output getNet]
      }
    }
  }
  return [lsort -unique $pins]
}

foreach library [vt_libraries $corner [concat $::env(SYNTH_VT) $::env(REPAIR_VT)]] {
  read_liberty $library
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(SLEW_OUT) w]
set worst 0.0
set worst_pin ""
set over 0
set names [clock_tree_pins]
foreach name $names {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "clock_slew: no timing pin $name"
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} {
    error "clock_slew: no slew at $name"
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "over %-2s %-5s %-60s %.1f ps" $corner $mode $name $slew]
  }
}
set verdict [expr {$over || [llength $names] < 100 ? "FAIL" : "PASS"}]
puts $report [format "%s clock slew %-2s %-5s: %d clock-tree pins, worst %.1f ps at %s, %d over %.0f ps" \
  $verdict $corner $mode [llength $names] $worst $worst_pin $over $limit]
close $report
if {$verdict eq "FAIL"} {
  exit 1
}
