# Hand-off views of the final database, one mode or one corner a session.
# With several corners loaded the fast model gets the slow clock-to-output.
source $::env(FLOW_DIR)/common.tcl
read_db $::env(FINAL_ODB)
set name $::env(DESIGN_NAME)
set out_dir $::env(OUT_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
define_corners $corner
foreach library [vt_libraries $corner [concat $::env(SYNTH_VT) $::env(REPAIR_VT)]] {
  read_liberty $library
}
foreach macro $::env(MACROS) {
  read_liberty $::env(LIB_DIR)/$macro.lib
}
read_spef [file rootname $::env(FINAL_ODB)].spef
set ::clock_tree_built 1

# mode constraints, with the port budgets resolved to a register clock pin of
# the final tree, so that they read without the sign-off's helper
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc $::env(SDC_[string toupper $mode])
  set sdc_file $out_dir/${name}_$mode.sdc
  write_sdc -no_timestamp $sdc_file.tmp
  set handle [open $sdc_file.tmp]
  set body [read $handle]
  close $handle
  set handle [open $sdc_file w]
  puts $handle "# $name, mode $mode, from the final database (times in ps, capacitance in fF)"
  puts -nonewline $handle $body
  close $handle
  file delete $sdc_file.tmp
  exit
}

# The model is timed from the functional SDC without its driving cell, which
# the model would otherwise count into every input arc.
set sdc_in [open $::env(SDC_FUNC)]
set sdc_out [open $out_dir/views_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out_dir/views_$corner.sdc
file delete $out_dir/views_$corner.sdc
set_propagated_clock [all_clocks]

# The port budgets count from the mean clock arrival at the registers, and
# the model counts from the clock pin, so the check below adds this latency.
set arrival [dict create]
foreach clock {core_clk axi_clk} {
  dict set arrival $clock [mean_clock_arrival $clock]
}

set model_file $out_dir/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $model_file

# The model lists VDD and VSS as signal inputs. They become supply pins.
set handle [open $model_file]
set model [read $handle]
close $handle
regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $model "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" model
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $model "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" model]} {
    error "the model has no pin $supply"
  }
}
set handle [open $model_file w]
puts -nonewline $handle $model
close $handle

# port arcs against the budgets
# Input and output delays per port prefix, as the specification gives them
# and the functional SDC sets them, with 4 fF on every output.
set budgets {md_ {400 400} col_ {550 600} axil_ {1000 1000} scan_ {400 400}}
set output_load 4.0
set setup_uncertainty 30.0
set hold_uncertainty 8.0
# Each pin's tables, read line by line: {clock type table index values}.
set tables [dict create]
set pin ""
foreach line [split $model "\n"] {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    dict set tables $pin {}
    lassign {"" "" "" ""} clock type table index
  } elseif {$pin eq ""} {
    continue
  } elseif {[regexp {related_pin : "(\w+)"} $line -> clock]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
  } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
  } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
    dict lappend tables $pin [list $clock $type $table [split [string map {" " ""} $index] ,] [split $values ,]]
  }
}

set report [open $out_dir/views_$corner.txt w]
puts $report "corner $corner, functional mode, ps"
dict for {clock latency} $arrival {
  puts $report [format "%s mean register arrival %.1f" $clock $latency]
}
puts $report [format "%-22s %-4s %-9s %6s %8s %8s %8s" port way clock budget arc setup hold]
set worst [dict create]
set failures {}
set unmodelled {}

dict for {pin entries} $tables {
  set prefix [lindex [regexp -inline {^[a-z]+_} $pin] 0]
  if {![dict exists $budgets $prefix]} continue
  set clock ""
  set setup_arc ""
  set hold_arc ""
  set output_arc ""
  foreach entry $entries {
    lassign $entry clock type table loads delays
    switch $type {
      setup_rising {
        set setup_arc [expr {$setup_arc eq "" ? $delays : max($setup_arc, $delays)}]
      }
      hold_rising {
        set hold_arc [expr {$hold_arc eq "" ? $delays : max($hold_arc, $delays)}]
      }
      rising_edge {
        if {$table ni {cell_rise cell_fall}} continue
        # delay at the output load, between two points of the load index
        for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $output_load} {incr i} {}
        lassign [lrange $loads [expr {$i - 1}] $i] load0 load1
        lassign [lrange $delays [expr {$i - 1}] $i] delay0 delay1
        set delay [expr {$delay0 + ($delay1 - $delay0) * ($output_load - $load0) / ($load1 - $load0)}]
        set output_arc [expr {$output_arc eq "" ? $delay : max($output_arc, $delay)}]
      }
    }
  }
  if {$clock eq "" || ($output_arc eq "" && $setup_arc eq "")} {
    lappend unmodelled $pin
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set latency [dict get $arrival $clock]
  lassign [dict get $budgets $prefix] input_budget output_budget
  set hold ""
  if {$output_arc ne ""} {
    set way out
    set budget $output_budget
    set arc $output_arc
    set setup [expr {$period - $setup_uncertainty - $budget + $latency - $arc}]
  } else {
    set way in
    set budget $input_budget
    set arc $setup_arc
    set setup [expr {$period - $setup_uncertainty - $budget - $latency - $setup_arc}]
    if {$hold_arc ne ""} {
      set hold [expr {$latency - $hold_arc - $hold_uncertainty}]
    }
  }
  puts $report [format "%-22s %-4s %-9s %6.0f %8.1f %8.1f %8s" $pin $way $clock $budget $arc $setup \
    [expr {$hold eq "" ? "-" : [format %.1f $hold]}]]
  set group "$prefix $way"
  foreach {check value} [list setup $setup hold $hold] {
    if {$value eq ""} continue
    if {![dict exists $worst $group $check] || $value < [dict get $worst $group $check]} {
      dict set worst $group $check $value
    }
    if {$value < 0} {
      lappend failures "$pin $check [format %.1f $value] ps"
    }
  }
}
puts $report "\nworst slack against the budgets"
dict for {group checks} $worst {
  puts $report [format "%-10s setup %7.1f  hold %s" $group [dict get $checks setup] \
    [expr {[dict exists $checks hold] ? [format %7.1f [dict get $checks hold]] : "      -"}]]
}
puts $report "\nports without an arc: $unmodelled"
close $report
if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "the $corner model misses a port budget"
}

# Abstract on M1 to M7. write_abstract_lef obstructs every occupied layer,
# implants included, over the whole block, so its OBS is replaced. M1 to M4
# stay open over the northeast keep-out for the chip's monitor, and on M7 the
# column of every supply strap stays open over the whole height, so that the
# chip's straps can land on the block's.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set keepout $::env(KEEPOUT_SIZE)
  set lef_file $out_dir/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.tmp
  set handle [open $lef_file.tmp]
  set lef [read $handle]
  close $handle
  file delete $lef_file.tmp
  if {![regexp -indices {\n  OBS\n} $lef obs_start]} {
    error "the abstract has no OBS"
  }
  set lef [string range $lef 0 [lindex $obs_start 0]]

  set m7 [[ord::get_db_tech] findLayer M7]
  set straps {}
  foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n" $lef]} {
      error "the abstract has no pin $supply"
    }
    foreach bterm [[$block findNet $supply] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no M7 strap carries a supply pin"
  }

  # Nothing but a strap may lie in a strap's column on M7.
  set decoder [odb::dbWireDecoder]
  set intruders 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION
          || $opcode == $::odb::dbWireDecoder_SHORT || $opcode == $::odb::dbWireDecoder_VWIRE} {
        set previous ""
      }
      if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && [$decoder getLayer] eq $m7} {
        set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
        set low [expr {min([lindex $previous 0], [lindex $point 0]) - $reach}]
        set high [expr {max([lindex $previous 0], [lindex $point 0]) + $reach}]
        foreach strap $straps {
          if {$high > [lindex $strap 0] && $low < [lindex $strap 1]} {
            incr intruders
          }
        }
      }
      set previous $point
    }
  }
  if {$intruders} {
    error "$intruders M7 signal wires come within spacing of a strap's column"
  }

  append lef "  OBS\n"
  foreach layer {M1 M2 M3 M4} {
    append lef "    LAYER $layer ;\n"
    append lef [format "      RECT 0 0 %.3f %.3f ;\n" $width [expr {$height - $keepout}]]
    append lef [format "      RECT 0 %.3f %.3f %.3f ;\n" [expr {$height - $keepout}] [expr {$width - $keepout}] $height]
  }
  foreach layer {M5 M6} {
    append lef "    LAYER $layer ;\n"
    append lef [format "      RECT 0 0 %.3f %.3f ;\n" $width $height]
  }
  append lef "    LAYER M7 ;\n"
  set left 0
  foreach strap [lsort -integer -index 0 $straps] {
    if {[lindex $strap 0] > $left} {
      append lef [format "      RECT %.3f 0 %.3f %.3f ;\n" [expr {double($left) / $dbu}] [expr {double([lindex $strap 0]) / $dbu}] $height]
    }
    set left [lindex $strap 1]
  }
  append lef [format "      RECT %.3f 0 %.3f %.3f ;\n" [expr {double($left) / $dbu}] $width $height]
  append lef "  END\nEND $name\nEND LIBRARY\n"

  if {[regexp {LAYER (M8|M9|V[7-9]|Pad)\M} $lef -> layer]} {
    error "the abstract names $layer"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle $lef
  close $handle
}
