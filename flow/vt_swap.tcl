# Setup repair on the routed database by flavor swaps alone. A swapped cell
# keeps its footprint and pins, so no wire changes and no net is routed again.
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(SWAP_START_ODB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/routed.spef

# Sign-off's SS session counts the port budgets from another register and
# read the col_tready paths 10.9 ps (run A3) and 15.8 ps (run A4) worse than
# this session, so the maximum input delays come from sign-off's register at
# SS. Output paths read better in sign-off by the same shift and keep theirs.
source $::env(FLOW_DIR)/port_reference.tcl
move_input_delays SS max $::env(OUT_DIR)/constraints_before.sdc

set db [ord::get_db]
set block [ord::get_db_block]
# The swaps go on to 15 ps, which covered the whole difference from sign-off
# in run A3.
set setup_margin 15.0
# Sign-off counts port budgets from another register than this session does,
# by up to 10 ps for hold at FF (run A3), so a swap keeps that much hold on
# the paths through the cell.
set hold_floor 10.0
set max_swaps 200

# the next faster flavor with the same footprint, or ""
proc faster_master {master} {
  global db
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavor]} { return "" }
  set other [$db findMaster $stem[dict get {R L L SL} $flavor]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc hold_through {inst} {
  set paths [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set report [open $::env(OUT_DIR)/vt_swap.txt w]
puts $report [format "before  setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
set swaps 0
set tried [dict create]
while {$swaps < $max_swaps && [sta::worst_slack -max] < $setup_margin} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  # cells of the worst path, longest stage first
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [sta::time_sta_ui [get_property $point arrival]]
    if {[get_property $pin direction] eq "output" && $previous ne "" && ![get_property $pin is_port]} {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL"} { lappend stages [list [expr {$arrival - $previous}] $inst] }
    }
    set previous $arrival
  }
  set swapped 0
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set inst [lindex $stage 1]
    if {[dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set old [$inst getMaster]
    set new [faster_master $old]
    if {$new eq ""} continue
    set setup_before [sta::worst_slack -max]
    $inst swapMaster $new
    if {[sta::worst_slack -max] > $setup_before && [hold_through $inst] >= $hold_floor} {
      puts $report [format "%-40s %s -> %s, setup %.1f ps" [$inst getName] [$old getName] [$new getName] [sta::worst_slack -max]]
      incr swaps
      set swapped 1
      break
    }
    $inst swapMaster $old
  }
  if {!$swapped} break
}
puts $report [format "after   setup %.1f ps, hold %.1f ps, %d cells swapped" [sta::worst_slack -max] [sta::worst_slack -min] $swaps]
close $report

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
