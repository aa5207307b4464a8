source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(SCAN_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# area from the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# outline
# The outline was fixed at RTL freeze from the scan netlist of that day: its
# cells and macros at 53% utilization, with a die 1.3 times as wide as tall and
# the core 1.08 um inside it. The row and site grid snap the core.
set margin 1.08
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "core $core_width x $core_height um is off the site and row grid"
}
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(TECH_DIR)/tracks.tcl

# macros, west to east
set state_rams [macros_of fakeram_256x128]
set list_rams [macros_of fakeram7_2048x39]
set histogram_rams [macros_of fakeregfile_64x64]
if {[llength $state_rams] != 4 || [llength $list_rams] != 4 || [llength $histogram_rams] != 3} {
  error "expected 4 flow-state, 4 list and 3 histogram macros"
}
set state_master [[lindex $state_rams 0] getMaster]
set list_master [[lindex $list_rams 0] getMaster]
set histogram_master [[lindex $histogram_rams 0] getMaster]
set state_width [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]
set list_width [expr {double([$list_master getWidth]) / $dbu}]
set list_height [expr {double([$list_master getHeight]) / $dbu}]
set histogram_width [expr {double([$histogram_master getWidth]) / $dbu}]
set histogram_height [expr {double([$histogram_master getHeight]) / $dbu}]

# Logic columns are measured between macro edges and hold the halos. The
# east strip runs from the last list macro to the die edge and is the
# keep-out's width plus a halo, so that macro stays clear of the keep-out.
set halo $::env(MACRO_HALO)
set keepout $::env(KEEPOUT_SIZE)
set minimum_width [dict create ingress 18 lane 25 middle 20 channel 10]
set east_strip [expr {$keepout + $halo}]
# place_macro puts each macro on the track grid, which can move it a track east.
set snap_allowance 0.5
set macro_widths [expr {2 * $state_width + $histogram_width + 4 * $list_width}]
set spare [expr {$core_width - $macro_widths - ($east_strip + $snap_allowance - $margin)
  - [tcl::mathop::+ {*}[dict values $minimum_width]]}]
if {$spare < 0} {
  error "core is [format %.1f [expr {-$spare}]] um too narrow for the macro columns"
}
set share [dict create ingress 0.25 lane 0.20 middle 0.40 channel 0.15]
set column_width [dict create]
dict for {column width} $minimum_width {
  dict set column_width $column [snap [expr {$width + [dict get $share $column] * $spare}] $site_width]
}
dict with column_width {}

set state_west_x [expr {$core_left + $ingress}]
set state_east_x [expr {$state_west_x + $state_width + $lane}]
set histogram_x [expr {$state_east_x + $state_width}]
set list_first_x [expr {$histogram_x + $histogram_width + $middle}]
set list_second_x [expr {$list_first_x + $list_width}]
set list_third_x [expr {$list_second_x + $list_width + $channel}]
set list_fourth_x [expr {$list_third_x + $list_width}]

# Two flow-state macros to a column, with equal gaps below, between and above.
set state_gap [expr {($core_height - 2 * $state_height) / 3.0}]
set state_south_y [snap [expr {$core_bottom + $state_gap}] $row_height]
set state_north_y [snap [expr {$core_bottom + 2 * $state_gap + $state_height}] $row_height]

# Banks 0 and 1 face east into the lane channel, banks 2 and 3 face west.
place_macro -macro_name [[lindex $state_rams 0] getName] -location [list $state_west_x $state_south_y] -orientation MY
place_macro -macro_name [[lindex $state_rams 1] getName] -location [list $state_west_x $state_north_y] -orientation MY
place_macro -macro_name [[lindex $state_rams 2] getName] -location [list $state_east_x $state_south_y] -orientation R0
place_macro -macro_name [[lindex $state_rams 3] getName] -location [list $state_east_x $state_north_y] -orientation R0

# The histogram macros stand back to back with banks 2 and 3, pins east into the middle region.
set histogram_gap 2.16
set histogram_stack [expr {3 * $histogram_height + 2 * $histogram_gap}]
set histogram_y [snap [expr {$core_bottom + ($core_height - $histogram_stack) / 2}] $row_height]
foreach inst $histogram_rams {
  place_macro -macro_name [$inst getName] -location [list $histogram_x $histogram_y] -orientation MY
  set histogram_y [expr {$histogram_y + $histogram_height + $histogram_gap}]
}

# The first list macro faces west into the middle region, the next two face
# each other across the shared channel, and the last faces east into the east
# strip, flush with the south edge so that its top pins stay below the keep-out.
set list_y [snap [expr {$core_bottom + ($core_height - $list_height) / 2}] $row_height]
place_macro -macro_name [[lindex $list_rams 0] getName] -location [list $list_first_x $list_y] -orientation R0
place_macro -macro_name [[lindex $list_rams 1] getName] -location [list $list_second_x $list_y] -orientation MY
place_macro -macro_name [[lindex $list_rams 2] getName] -location [list $list_third_x $list_y] -orientation R0
place_macro -macro_name [[lindex $list_rams 3] getName] -location [list $list_fourth_x $core_bottom] -orientation MY

# keep-out
set keepout_left [expr {$die_width - $keepout}]
set keepout_bottom [expr {$die_height - $keepout}]
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Rows under the keep-out end at its west edge, so that no tap, rail or
# filler lands inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_bottom * $dbu) || [$box xMax] <= round($keepout_left * $dbu)} continue
  set site [$row getSite]
  set sites [expr {int((round($keepout_left * $dbu) - [$box xMin]) / [$site getWidth])}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# halos and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Soft blockages keep the placer out of the mouths of the narrow channels: the
# gaps between stacked flow-state macros and the strips above and below the
# list columns.
foreach x [list $state_west_x $state_east_x] {
  create_blockage -soft -region [list $x [expr {$state_south_y + $state_height}] \
    [expr {$x + $state_width}] $state_north_y]
}
create_blockage -soft -region [list [expr {$list_first_x - $halo}] $core_bottom \
  [expr {$list_third_x + $list_width + $halo}] $list_y]
create_blockage -soft -region [list [expr {$list_first_x - $halo}] [expr {$list_y + $list_height}] \
  [expr {$list_fourth_x + $list_width + $halo}] $core_top]

# pins
set_io_pin_constraint -pin_names [get_ports {md_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {col_*}] \
  -region right:[format %.3f $core_bottom]-[format %.3f [expr {$keepout_bottom - $halo}]]
set_io_pin_constraint -pin_names [get_ports {axil_*}] \
  -region bottom:[format %.3f [expr {$histogram_x + $histogram_width}]]-[format %.3f $list_third_x]
set_io_pin_constraint -pin_names [get_ports {core_clk axi_clk core_rst_n axi_rst_n}] \
  -region bottom:[format %.3f [expr {$state_west_x + $state_width}]]-[format %.3f $state_east_x]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region bottom:[format %.3f $core_left]-[format %.3f $state_west_x]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# checks
set failures {}

dict for {column width} $column_width {
  if {$width < [dict get $minimum_width $column]} {
    lappend failures "$column column is $width um, under [dict get $minimum_width $column]"
  }
}
set east_measured [expr {$die_width - ($list_fourth_x + $list_width)}]
if {$east_measured < $east_strip - 0.001} {
  lappend failures "east strip is $east_measured um, under $east_strip"
}

set expected_orient [dict create]
foreach inst [lrange $state_rams 0 1] { dict set expected_orient [$inst getName] MY }
foreach inst [lrange $state_rams 2 3] { dict set expected_orient [$inst getName] R0 }
foreach inst $histogram_rams { dict set expected_orient [$inst getName] MY }
foreach inst $list_rams orient {R0 MY R0 MY} { dict set expected_orient [$inst getName] $orient }

set macros [concat $state_rams $histogram_rams $list_rams]
set core_box [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne [dict get $expected_orient $name]} {
    lappend failures "$name is [$inst getOrient], planned [dict get $expected_orient $name]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMax] > round($keepout_left * $dbu) && [$box yMax] > round($keepout_bottom * $dbu)} {
    lappend failures "$name overlaps the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }

  # A macro whose pins face east with nothing between them and the die edge
  # must keep its highest pin a halo below the keep-out.
  set pins_top 0
  set pins_left [$box xMax]
  set pins_right [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set pins_top [expr {max($pins_top, [$pin_box yMax])}]
    set pins_left [expr {min($pins_left, [$pin_box xMin])}]
    set pins_right [expr {max($pins_right, [$pin_box xMax])}]
  }
  set faces_east [expr {$pins_right >= [$box xMax] - 100}]
  if {$faces_east} {
    set shaded 0
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] <= $pins_top && [$other_box yMax] >= $pins_top} {
        set shaded 1
      }
    }
    if {!$shaded && $pins_top > round(($keepout_bottom - $halo) * $dbu)} {
      lappend failures "$name has east pins up to [expr {double($pins_top) / $dbu}] um, within a halo of the keep-out"
    }
  }
}

proc port_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [port_side $bterm]
  set planned [expr {[string match md_* $name] ? "west" : [string match col_* $name] ? "east" : "south"}]
  if {$side ne $planned} {
    lappend failures "$name is on the $side edge, planned $planned"
  }
  set box [$bterm getBBox]
  if {[$box xMax] > round($keepout_left * $dbu) && [$box yMax] > round($keepout_bottom * $dbu)} {
    lappend failures "$name lies in the keep-out"
  }
}

# report
set report [open $::env(OUT_DIR)/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, ratio %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "core %.3f x %.3f um" $core_width $core_height]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
dict for {column width} $column_width {
  puts $report [format "column %-8s %.3f um" $column $width]
}
puts $report [format "column %-8s %.3f um" east $east_measured]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
  foreach failure $failures { puts "FAIL $failure" }
  error "floorplan checks failed"
}
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
