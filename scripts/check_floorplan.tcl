# Holds the placed design and the flow's settings to the floorplan and scan targets

set check_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : $::env(PLACE_ODB)}]
set scan_odb [expr {[info exists ::env(CHECK_SCAN_ODB)] ? $::env(CHECK_SCAN_ODB) : $::env(SCAN_ODB)}]

# targets
set target_utilization 53.0
set utilization_tolerance 0.5
set target_ratio 1.3
set ratio_tolerance 0.005
set keepout 25.0
set top_layer M7
set removed_layers {M8 M9 V7 V8 V9}
set core_chains 7

set failures {}
set passes {}
proc verdict {ok label detail} {
  global failures passes
  if {$ok} {
    lappend passes "$label: $detail"
  } else {
    lappend failures "$label: $detail"
  }
}

# flow settings
verdict [expr {$::env(CORE_UTILIZATION) == $target_utilization}] "setting utilization" "$::env(CORE_UTILIZATION)%"
verdict [expr {$::env(ASPECT_RATIO) == $target_ratio}] "setting aspect ratio" $::env(ASPECT_RATIO)
verdict [expr {$::env(KEEPOUT_SIZE) == $keepout}] "setting keep-out" "$::env(KEEPOUT_SIZE) um"
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "setting top routing layer" $::env(MAX_ROUTING_LAYER)

# cell area of the scan netlist, which set the outline
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_odb
set scan_block [[$scan_db getChip] getBlock]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / ($scan_dbu * $scan_dbu)}]
}
odb::dbDatabase_destroy $scan_db

read_db $check_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline and utilization
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio - $target_ratio) <= $ratio_tolerance * $target_ratio}] "outline" \
  [format "%.3f x %.3f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
verdict [expr {abs([um [$core dx]] - $::env(CORE_WIDTH)) < 0.001 && abs([um [$core dy]] - $::env(CORE_HEIGHT)) < 0.001}] \
  "frozen outline" [format "core %.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $netlist_area / $core_area}]
# A grade keeps the release's outline, so its own netlist's utilization is
# reported and not held to the target.
set reference_odb [expr {[info exists ::env(REFERENCE_ODB)] ? $::env(REFERENCE_ODB) : ""}]
set notes {}
if {$reference_odb eq ""} {
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "utilization" \
    [format "%.2f%% of the core from the scan netlist" $utilization]
} else {
  lappend notes [format "utilization: %.2f%% of the core from the scan netlist, not held on the release's outline" $utilization]
}

# keep-out: blockage, routing obstructions, nothing placed in it
set keepout_box [list [expr {[$die xMax] - round($keepout * $dbu)}] [expr {[$die yMax] - round($keepout * $dbu)}] \
  [$die xMax] [$die yMax]]
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
proc covers {box} {
  global keepout_left keepout_bottom keepout_right keepout_top
  return [expr {[$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom
    && [$box xMax] >= $keepout_right && [$box yMax] >= $keepout_top}]
}
proc overlaps {box} {
  global keepout_left keepout_bottom keepout_right keepout_top
  return [expr {[$box xMax] > $keepout_left && [$box yMax] > $keepout_bottom
    && [$box xMin] < $keepout_right && [$box yMin] < $keepout_top}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
verdict $placement_blocked "keep-out placement blockage" "[format %.0f $keepout] x [format %.0f $keepout] um at the northeast corner"
foreach layer {M1 M2 M3 M4} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers $box]} {
      set blocked 1
    }
  }
  verdict $blocked "keep-out routing blockage $layer" [expr {$blocked ? "present" : "missing"}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] "keep-out cells" "[llength $intruders] inside [lrange $intruders 0 4]"
set keepout_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M2 M3 M4} && [overlaps $box]} {
        incr keepout_wires
      }
    }
  }
  # routed wires: each path segment between two points on M1 to M4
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
    if {$previous ne "" && $layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4}} {
      lassign $previous x0 y0
      lassign $point x1 y1
      if {max($x0, $x1) > $keepout_left && max($y0, $y1) > $keepout_bottom
          && min($x0, $x1) < $keepout_right && min($y0, $y1) < $keepout_top} {
        incr keepout_wires
      }
    }
    set previous $point
  }
}
verdict [expr {$keepout_wires == 0}] "keep-out wires on M1 to M4" "$keepout_wires shapes"

# pin edges
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side other
  }
  set planned [expr {[string match md_* $name] ? "west" : [string match col_* $name] ? "east" : "south"}]
  if {$side ne $planned || [overlaps $box]} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {![llength $misplaced]}] "pin edges" \
  "md_ west, col_ east below the keep-out, the rest south; [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# macro orientation, by query as the floorplan places them
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
set planned_orient {}
foreach inst [macros_of fakeram_256x128] orient {MY MY R0 R0} { lappend planned_orient $inst $orient }
foreach inst [macros_of fakeregfile_64x64] orient {MY MY MY} { lappend planned_orient $inst $orient }
foreach inst [macros_of fakeram7_2048x39] orient {R0 MY R0 MY} { lappend planned_orient $inst $orient }
foreach {inst orient} $planned_orient {
  if {$inst eq ""} {
    verdict 0 "macro count" "fewer macros than planned"
    continue
  }
  verdict [expr {[$inst getOrient] eq $orient && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "macro [$inst getName]" "[$inst getOrient] [$inst getPlacementStatus], planned $orient"
}
set macros [lmap {inst orient} $planned_orient {set inst}]
foreach inst $macros {
  set box [$inst getBBox]
  set legal [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
    }
  }
  verdict $legal "macro [$inst getName] legal" "inside the core, overlapping no other macro"
}
set last_list [lindex [macros_of fakeram7_2048x39] end]
set flush [expr {[[$last_list getBBox] yMin] - [$core yMin]}]
verdict [expr {$flush >= 0 && $flush < round(0.27 * $dbu)}] "east-facing list macro" "[format %.3f [um $flush]] um above the core's south edge"

# scan chains, traced through the netlist from each scan_in port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
# The scan input that a net reaches, through buffers and inverters only.
proc next_scan_input {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set clock [expr {$chain < $core_chains ? "core_clk" : "axi_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong_clock 0
  set problem ""
  set last ""
  while {$net ne "NULL"} {
    set next [next_scan_input $net]
    if {[llength $next] > 1} {
      set problem "a link fans out to [llength $next] scan inputs"
      break
    }
    if {![llength $next]} break
    set last [lindex $next 0]
    incr length
    if {$length > $scan_flops} {
      set problem "a loop"
      break
    }
    if {[clock_port [[$last findITerm CLK] getNet]] ne $clock} { incr wrong_clock }
    set net [[$last findITerm QN] getNet]
  }
  if {$problem eq "" && ($last eq "" || ![reaches_port $net "scan_out\[$chain\]"])} {
    set problem "does not end on scan_out\[$chain\]"
  }
  if {$problem eq "" && [string match DFFASRHQN* [[$last getMaster] getName]]} {
    set problem "ends on a reset synchronizer"
  }
  verdict [expr {$problem eq "" && $wrong_clock == 0 && $length > 0}] "chain $chain" \
    "$length flops on $clock, $wrong_clock on another clock [expr {$problem eq "" ? "" : "; $problem"}]"
  incr chained $length
  if {$chain < $core_chains} { lappend core_lengths $length }
}
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 1}] "core_clk chain balance" "lengths differ by $spread"
verdict [expr {$chained == $scan_flops}] "scan coverage" "$chained of $scan_flops scan flops in chains"

# routing layers
set stack {}
foreach layer [$tech getLayers] {
  lappend stack [$layer getName]
}
set extra [lmap name $removed_layers {expr {$name in $stack ? $name : [continue]}}]
verdict [expr {![llength $extra]}] "technology stack" "[llength $extra] removed layers present [join $extra]"
set routing_layers [$tech getRoutingLayerCount]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {$routing_layers == $top_level}] "routing layers" "$routing_layers in the stack, the top one $top_layer"

# outline, keep-out, pins and M7 straps against the release's final database
proc boxes_of {block} {
  set dbu [$block getDbUnitsPerMicron]
  set shapes [dict create]
  dict set shapes outline [list die [[$block getDieArea] ll] [[$block getDieArea] ur] core [[$block getCoreArea] ll] [[$block getCoreArea] ur]]
  foreach bterm [$block getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes "pin [$bterm getName]" [lsort $pins]
  }
  set keepout {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepout [list placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set shapes keepout [lsort $keepout]
  foreach net {VDD VSS} {
    set straps {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} {
      dict set shapes "M7 straps $net" missing
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set shapes "M7 straps $net" [lsort $straps]
  }
  return $shapes
}
if {$reference_odb ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $reference_odb
  set reference [boxes_of [[$reference_db getChip] getBlock]]
  set own [boxes_of $block]
  set differing {}
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $own]]] {
    if {![dict exists $reference $key] || ![dict exists $own $key]
        || [dict get $reference $key] ne [dict get $own $key]} {
      lappend differing $key
    }
  }
  verdict [expr {![llength $differing]}] "release outline, keep-out, pins and M7 straps" \
    "[llength $differing] of [dict size $reference] differ from [file tail $reference_odb] [lrange $differing 0 4]"
  odb::dbDatabase_destroy $reference_db
}

# verdict
foreach line $notes { puts "NOTE $line" }
foreach line $passes { puts "PASS $line" }
foreach line $failures { puts "FAIL $line" }
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] target(s) missed"
  exit 1
}
puts "check_floorplan: all [llength $passes] targets held"
