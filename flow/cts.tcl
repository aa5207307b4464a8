source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(PLACE_ODB)
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops. Their clock pins come off now and are tapped from the
# register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# tree
# A grade can add options of the tree builder (CTS_EXTRA_ARGS).
set extra_args [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load {*}$extra_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# core_clk pin buffer
# A grade can buffer the core_clk pin once the tree is built
# (CLOCK_ROOT_BUFFER). The tree builder places the two root buffers near the
# middle of their sinks, up to 130 um from the pin, and the chip's BUFx4 (the
# constraints' driving cell) would drive that whole wire. Inserted before the
# tree, the buffer kept the tree builder from moving the clock gates next to
# their registers, and bank 1's gates then drove 40 um to their trees.
if {[info exists ::env(CLOCK_ROOT_BUFFER)]} {
  set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2}]
  set inserted [insert_buffer -net core_clk -buffer_cell $::env(CLOCK_ROOT_BUFFER) -buffer_name core_clock_root \
    -location [list $root_x $root_y]]
  # insert_buffer appends a number to the name
  set root_buffer [$block findInst [get_full_name $inserted]]
  $root_buffer rename core_clock_root
  # The long net keeps the root's double spacing.
  set port_net [$block findNet core_clk]
  set root_net [[$root_buffer findITerm Y] getNet]
  $root_net setSigType CLOCK
  $root_net setNonDefaultRule [$port_net getNonDefaultRule]
  estimate_parasitics -placement
}

# rising clock arrival at a pin, latest of all corners
proc pin_arrival {pin_name} {
  # Path iterators read arrivals as they stand, so bring timing up to date.
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

# Macro taps
# Each macro gets a buffer on the tree net whose arrival, plus the buffer,
# lands about 40 ps before the flops' mean. The macros' 50 ps hold time then
# needs few hold buffers, and setup into the macros has room for it.
source /opt/signoff/sdc.tcl
set flop_mean [mean_clock_arrival core_clk SS]
set early 40.0
set tap_buffer_delay 18.0
set target [expr {$flop_mean - $early - $tap_buffer_delay}]

# True when a net hangs off the port through buffers only, not behind a clock gate.
proc ungated_from {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL"} continue
  if {![ungated_from [[$inst findITerm A] getNet] core_clk]} continue
  set arrival [pin_arrival [$inst getName]/Y]
  if {$arrival eq ""} continue
  lappend candidates [list $inst $arrival]
}
if {![llength $candidates]} {
  error "no clock tree buffers to tap the macros from"
}

# The tree net nearest a target arrival, with a wire of 10 um costing as
# much as 5 ps off target.
proc nearest_tree_net {candidates target x y} {
  global dbu
  set best ""
  set best_score ""
  foreach candidate $candidates {
    lassign $candidate inst arrival
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
    set score [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best [list $inst $arrival]
      set best_score $score
    }
  }
  return $best
}

set taps_by_macro [dict create]
foreach iterm $macro_clock_pins {
  dict lappend taps_by_macro [[$iterm getInst] getName] $iterm
}
# A grade can drive the taps harder (MACRO_TAP_BUFFER).
set tap_buffer [expr {[info exists ::env(MACRO_TAP_BUFFER)] ? $::env(MACRO_TAP_BUFFER) : "BUFx4_ASAP7_75t_L"}]
set tap_master [$db findMaster $tap_buffer]
set taps [dict create]
set index 0
dict for {macro_name iterms} $taps_by_macro {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [nearest_tree_net $candidates $target $pin_x $pin_y] source source_arrival
  set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "macro_clock_$index"]
  [$tap findITerm A] connect [[$source findITerm Y] getNet]
  [$tap findITerm Y] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  $tap setLocation $pin_x $pin_y
  $tap setPlacementStatus PLACED
  dict set taps $macro_name [list $tap $source_arrival $pin_x $pin_y]
  incr index
}

# The tap buffer and the macro's 25 fF clock pin add more than the estimate,
# so each tap moves once more, to a net early by the error measured.
estimate_parasitics -placement
set desired [expr {$flop_mean - $early}]
dict for {macro_name tap_entry} $taps {
  lassign $tap_entry tap source_arrival pin_x pin_y
  set pin "$macro_name/[[[lindex [dict get $taps_by_macro $macro_name] 0] getMTerm] getName]"
  set arrival [pin_arrival $pin]
  if {$arrival eq ""} {
    error "no clock arrival at $pin"
  }
  set error [expr {$arrival - $desired}]
  lassign [nearest_tree_net $candidates [expr {$source_arrival - $error}] $pin_x $pin_y] source
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [[$source findITerm Y] getNet]
}

# axi_clk against core_clk
# The two trees are built apart, and the small axi_clk tree arrives some
# 250 ps ahead, which breaks hold on every path between the clocks. Buffers
# at its root bring its mean arrival to within 10 ps of core_clk's.
set axi_pin [lindex [[$block findBTerm axi_clk] getBPins] 0]
set axi_box [$axi_pin getBBox]
set delay_x [expr {([$axi_box xMin] + [$axi_box xMax]) / 2}]
set delay_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
set delay_stages 0
estimate_parasitics -placement
while {[mean_clock_arrival core_clk SS] - [mean_clock_arrival axi_clk SS] > 10 && $delay_stages < 40} {
  insert_buffer -net axi_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name axi_clock_delay_$delay_stages \
    -location [list [expr {double($delay_x) / $dbu}] [expr {double($delay_y) / $dbu}]]
  incr delay_stages
  estimate_parasitics -placement
}
puts "axi_clk: $delay_stages delay stages"

global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair: setup may use SLVT, hold may use the delay cells
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -repair_tns 100
set_dont_use $slvt_cells
set delay_cells [get_lib_cells {*/HB*xp*_ASAP7_75t_L */HB*xp*_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells
detailed_placement
check_placement -verbose -report_file_name $::env(OUT_DIR)/placement_check.rpt
estimate_parasitics -placement

# reports
set report_dir $::env(OUT_DIR)
set handle [open $report_dir/macro_taps.rpt w]
puts $handle [format "flop mean arrival at SS: core_clk %.1f ps, axi_clk %.1f ps" \
  [mean_clock_arrival core_clk SS] [mean_clock_arrival axi_clk SS]]
dict for {macro_name iterms} $taps_by_macro {
  foreach iterm $iterms {
    set pin "$macro_name/[[$iterm getMTerm] getName]"
    puts $handle [format "%-45s %.1f ps" $pin [pin_arrival $pin]]
  }
}
close $handle
report_clock_skew -digits 1 > $report_dir/clock_skew.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $report_dir/hold_paths.rpt
report_worst_slack -max -digits 1 > $report_dir/summary.rpt
report_worst_slack -min -digits 1 >> $report_dir/summary.rpt
report_tns -digits 1 >> $report_dir/summary.rpt
report_design_area >> $report_dir/summary.rpt

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
