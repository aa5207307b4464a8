# Pin table of the integration notes, and the M7 straps and keep-out crossings, from a final database
#
#   INTEGRATION_DB=build/flow/final/bseg.odb INTEGRATION_RUN=F3 openroad -no_init -exit scripts/integration_tables.tcl
read_db $::env(INTEGRATION_DB)
set run $::env(INTEGRATION_RUN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout 25.0

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# pins by edge, west to east along the south edge and south to north on the sides
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set position $x
  } else {
    set edge north
    set position $x
  }
  lappend rows [list [lsearch {west south east north} $edge] $position [$bterm getName] $edge $layer \
    [$bterm getIoType] [microns $x] [microns $y]]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set handle [open doc/integration_pins.rst w]
puts $handle ".. This file is written by scripts/integration_tables.tcl. Edit the script, not the table.\n"
puts $handle "The table is generated from the final database of run $run by"
puts $handle "``scripts/integration_tables.tcl``. Positions are pin centres in um from the"
puts $handle "block's lower left corner.\n"
puts $handle ".. list-table::\n   :header-rows: 1\n   :widths: 30 12 12 12 17 17\n"
puts $handle "   * - Pin\n     - Edge\n     - Layer\n     - Direction\n     - x (um)\n     - y (um)"
foreach row $rows {
  lassign $row order position name edge layer direction x y
  puts $handle "   * - ``$name``\n     - $edge\n     - $layer\n     - [string tolower $direction]\n     - $x\n     - $y"
}
close $handle
puts "pins: [llength $rows], written to doc/integration_pins.rst"

# M7 straps: the block's supply pins
set core [$block getCoreArea]
foreach net_name {VDD VSS} {
  set centres {}
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} continue
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        set strap_width [$box getDX]
        set strap_span [list [$box yMin] [$box yMax]]
      }
    }
  }
  set centres [lsort -integer $centres]
  set pitches [lsort -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {expr {$b - $a}}]]
  puts "M7 $net_name: [llength $centres] straps, width [microns $strap_width] um,\
    first centre [microns [lindex $centres 0]] um from the die's west edge\
    ([microns [expr {[lindex $centres 0] - [$core xMin]}]] um from the core's), last [microns [lindex $centres end]],\
    pitch [lmap pitch $pitches {microns $pitch}] um, from y [microns [lindex $strap_span 0]] to [microns [lindex $strap_span 1]] um"
}

# grid and wiring over the keep-out on M5 to M7
set left [expr {[$die xMax] - round($keepout * $dbu)}]
set bottom [expr {[$die yMax] - round($keepout * $dbu)}]
proc crosses {x0 y0 x1 y1} {
  global left bottom die
  return [expr {$x1 > $left && $y1 > $bottom && $x0 < [$die xMax] && $y0 < [$die yMax]}]
}
set straps [dict create]
set signals [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set layer [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[crosses [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict lappend straps "$layer [$net getName]" [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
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
    set layer [$decoder getLayer]
    if {$previous ne "" && $layer ne "NULL"} {
      lassign $previous x0 y0
      lassign $point x1 y1
      if {[crosses [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]} {
        dict lappend signals [$layer getName] [$net getName]
      }
    }
    set previous $point
  }
}
puts "keep-out [microns $left] [microns $bottom] to [microns [$die xMax]] [microns [$die yMax]] um"
foreach key [lsort [dict keys $straps]] {
  set boxes [dict get $straps $key]
  set span [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  puts "  grid $key: [llength $boxes] shapes within x [lindex $span 0] to [lindex $span 2], y [lindex $span 1] to [lindex $span 3] um"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $signals $layer]} {
    puts "  signal wiring $layer: none"
    continue
  }
  set nets [lsort -unique [dict get $signals $layer]]
  puts "  signal wiring $layer: [llength [dict get $signals $layer]] segments of [llength $nets] nets, [lrange $nets 0 5]"
}
