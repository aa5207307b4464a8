# Port budgets counted from sign-off's register at one corner. Sign-off times
# each corner in a session of its own, where the budgets count from the
# register nearest that corner's clock mean. A session with SS and FF loaded
# counts them from the register nearest the mean at both.

proc nearest_register {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - [dict get $means $corner])}] \
      [sta::get_full_name $pin] $pin]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc arrival_at {pin clock corner} {
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock $corner]]
}

# Moves the minimum or maximum input delays (min_max) onto sign-off's register
# at a corner, keeping the same reference pin and shifting the value.
proc move_input_delays {corner min_max sdc_file} {
  # Arrivals are read as they stand, so bring timing up to date on the new
  # parasitics first.
  sta::worst_slack_cmd max
  write_sdc $sdc_file
  set handle [open $sdc_file]
  set constraints [split [read $handle] \n]
  close $handle
  set kind [dict get {min minimum max maximum} $min_max]
  set pattern [format {^set_input_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -%s -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $min_max]
  set moved 0
  foreach line $constraints {
    if {![regexp $pattern $line -> value clock reference port]} continue
    if {![info exists offset($clock)]} {
      set offset($clock) [expr {[arrival_at [get_pins $reference] $clock $corner]
        - [arrival_at [nearest_register $clock $corner] $clock $corner]}]
      puts [format "%s input delays on %s: %.1f ps earlier, from %s at %s" $kind $clock $offset($clock) \
        [get_full_name [nearest_register $clock $corner]] $corner]
    }
    set_input_delay [expr {$value - $offset($clock)}] -clock [get_clocks $clock] -$min_max -add_delay \
      -reference_pin [get_pins $reference] [get_ports $port]
    incr moved
  }
  if {!$moved} {
    error "no $kind input delay with a reference pin found to move"
  }
}
