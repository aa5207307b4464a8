# Static drop of the power grid on a placed database, at the sizing load
#
# The macros draw their estimated full-load power and the cells share a fixed
# total in proportion to their area, so the grid is judged before a workload
# exists. The supply is fed along every M7 strap, as the chip connects it.

source $::env(FLOW_DIR)/common.tcl
load_checkpoint [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : $::env(PLACE_ODB)}]

set supply 0.70
set cell_power_mw 35.0
set limit_pct 3.0
set macro_power_mw [dict create fakeram7_2048x39 4.0 fakeram_256x128 3.0 fakeregfile_64x64 2.0]

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $macro_power_mw $name]} {
    set power [expr {[dict get $macro_power_mw $name] * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
  } elseif {![$master isBlock] && ![string match TAPCELL* $name]} {
    set power [expr {$cell_power_mw * 1e-3 * [$master getWidth] * [$master getHeight] / $cell_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

set report [open $::env(OUT_DIR)/ir_estimate.txt w]
puts $report [format "load: macros %.1f mW, cells %.1f mW, supply %.2f V" [expr {$macro_total * 1e3}] $cell_power_mw $supply]
set failures 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  sta::redirect_string_begin
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(OUT_DIR)/ir_$net.csv
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)} $text -> drop]} {
    error "no worst drop in the report of $net"
  }
  set drop_pct [expr {100.0 * $drop / $supply}]
  puts $report [format "%-4s worst drop %.2f mV, %.2f%% (limit %.1f%%)" $net [expr {$drop * 1e3}] $drop_pct $limit_pct]
  if {$drop_pct > $limit_pct} { incr failures }
}
close $report
if {$failures} {
  error "static drop over $limit_pct%"
}
