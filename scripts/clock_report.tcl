# Clock insertion delay and skew at the port registers and the macros
# Sourced in a session with the final database, its parasitics and propagated
# clocks; uses the latency helpers of the sign-off SDC include.

source /opt/signoff/sdc.tcl

proc clock_report {file_name} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

  # register clock pins by name, without the escapes that odb names keep
  set register_clock {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict set register_clock [string map {\\ ""} [get_full_name [$pin instance]]] [list $clock $corners]
    }
  }

  # port registers: the first registers behind each input, the last before each
  # output, found through at most six levels of buffers and logic
  set groups {}
  foreach {group pattern} {
    metadata md_*
    collector col_*
    register_port axil_*
  } {
    set members {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      set output [expr {[$bterm getIoType] eq "OUTPUT"}]
      set frontier [list [$bterm getNet]]
      for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
        set next {}
        foreach net $frontier {
          foreach iterm [$net getITerms] {
            if {$output != [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ ""} [$inst getName]]
            if {[dict exists $register_clock $name]} {
              lappend members $name
              continue
            }
            foreach other [$inst getITerms] {
              if {$output ? [$other isInputSignal] : [$other isOutputSignal]} {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                  lappend next [$other getNet]
                }
              }
            }
          }
        }
        set frontier [lsort -unique $next]
      }
    }
    set found {}
    foreach name [lsort -unique $members] {
      if {[dict exists $register_clock $name]} {
        lassign [dict get $register_clock $name] clock corners
        dict lappend found $clock $corners
      }
    }
    if {![dict size $found]} {
      error "clock_report: no port register found for $group"
    }
    dict for {clock entries} $found {
      lappend groups [list "$group registers" $clock $entries]
    }
  }

  # macro clock pins
  set macro_entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals core_clk]} {
        error "clock_report: no core_clk arrival at [get_full_name $pin]"
      }
      lappend macro_entries [dict get $arrivals core_clk]
    }
  }
  lappend groups [list "macro clock pins" core_clk $macro_entries]

  # every register of each clock
  dict for {clock pins} $latencies {
    lappend groups [list "all registers" $clock [dict values $pins]]
  }

  set handle [open $file_name w]
  puts $handle [format "%-22s %-9s %-6s %6s %9s %9s %9s %9s" group clock corner count min_ps mean_ps max_ps skew_ps]
  foreach entry $groups {
    lassign $entry label clock entries
    set by_corner {}
    foreach corners $entries {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [sta::time_sta_ui $seconds]
      }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $handle [format "%-22s %-9s %-6s %6d %9.1f %9.1f %9.1f %9.1f" \
        $label $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $handle
}
