source $::env(FLOW_DIR)/common.tcl

read_lefs
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
restrict_cells

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set raw_resets [list [[$block findBTerm core_rst_n] getNet] [[$block findBTerm axi_rst_n] getNet]]

# flop survey
# The reset synchronizers are the only flops with an asynchronous reset, and
# each one must take a raw reset pin on RESETN. Any other kind of register
# has no scan twin and stops the run.
set plain_flops {}
set synchronizer_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master]} {
    lappend plain_flops $inst
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_} $master]} {
    set reset_net [[$inst findITerm RESETN] getNet]
    if {$reset_net ni $raw_resets} {
      error "[$inst getName]: asynchronous flop outside a reset synchronizer"
    }
    lappend synchronizer_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    error "[$inst getName]: $master has no scan twin"
  }
}
if {[llength $synchronizer_flops] != 4} {
  error "expected the four flops of two reset synchronizers, found [llength $synchronizer_flops]"
}

# swap to SDFH
# odb swaps only masters with the same pins, so each flop is rebuilt under its
# own name. SI stays open until the chains are stitched after placement.
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
}

# reports and checkpoint
set report [open $::env(OUT_DIR)/scan.txt w]
puts $report "scan flops [llength $plain_flops]"
puts $report "reset synchronizer flops [llength $synchronizer_flops]"
foreach inst $synchronizer_flops {
  puts $report "  [$inst getName]"
}
close $report

write_verilog $::env(OUT_DIR)/$::env(DESIGN_NAME)_scan.v
save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
