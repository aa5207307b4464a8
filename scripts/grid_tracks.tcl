# Share of M6 and M7 routing tracks taken by the power grid, on the loaded database
#
# A track counts as taken where a minimum-width wire on it would come within
# the layer's spacing of a supply wire, over at least half the core. Writes a
# table to the file named by grid_tracks_report and returns the worst share.

proc grid_track_shares {report_file layers limit_pct} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set handle [open $report_file w]
  puts $handle [format "%-6s %8s %8s %8s %s" layer tracks taken share limit]
  set worst 0.0
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
    set span [expr {$horizontal ? [$core dx] : [$core dy]}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    # supply wires on this layer, as intervals across the tracks
    set intervals {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $layer} continue
          if {$horizontal} {
            lappend intervals [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] [$box getDX]]
          } else {
            lappend intervals [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box getDY]]
          }
        }
      }
    }
    set intervals [lsort -integer -index 0 $intervals]

    set tracks 0
    set taken 0
    set start 0
    foreach position $positions {
      if {$position < $low || $position > $high} continue
      incr tracks
      while {$start < [llength $intervals] && [lindex $intervals $start 1] < $position} {
        incr start
      }
      set covered 0
      for {set index $start} {$index < [llength $intervals]} {incr index} {
        lassign [lindex $intervals $index] from to length
        if {$from > $position} break
        if {$to >= $position} {
          set covered [expr {$covered + $length}]
        }
      }
      if {$covered >= $span / 2} {
        incr taken
      }
    }
    set share [expr {$tracks ? 100.0 * $taken / $tracks : 0.0}]
    set worst [expr {max($worst, $share)}]
    puts $handle [format "%-6s %8d %8d %7.1f%% %s%%" $layer_name $tracks $taken $share $limit_pct]
  }
  close $handle
  return $worst
}
