# Kit views and checkpoints, shared by the OpenROAD stages

set_thread_count $::env(THREADS)

proc vt_libraries {corner vts} {
  set libraries {}
  foreach vt $vts {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend libraries $::env(LIB_DIR)/asap7sc7p5t_${group}_${tag}_${corner}_nldm_$release
    }
  }
  return $libraries
}

proc read_lefs {} {
  read_lef $::env(TECH_DIR)/asap7_tech_m7.lef
  foreach vt [concat $::env(SYNTH_VT) $::env(REPAIR_VT)] {
    read_lef $::env(LEF_DIR)/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $::env(LEF_DIR)/$macro.lef
  }
}

# Slow and fast corners in one session. The cell libraries come first, so
# that the session's units are the kit's ps and fF, not the macros' ns and pF.
proc read_libraries {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach library [vt_libraries $corner [concat $::env(SYNTH_VT) $::env(REPAIR_VT)]] {
      read_liberty -corner $corner $library
    }
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $::env(LIB_DIR)/$macro.lib
    }
  }
}

# after the design is linked
proc restrict_cells {} {
  # Thin cells crowd the pins, and flops without a scan twin or with the
  # wrong edge must not come back through resizing.
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */DFFLQ* */DHL* */DLL* */ICG*}]
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}

proc set_parasitics {} {
  source $::env(TECH_DIR)/setRC.tcl
  # Clock nets are estimated on M5, where the tree is routed, not at the
  # platform's average of all layers.
  set_wire_rc -clock -layer M5
}

# The flow leaves scan_en free, so that shift paths get hold repair at the
# functional clock. Sign-off holds it at 0 in the functional mode only.
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  # scan_en switches only around shift, at 10 ns with a 4 ns budget, where the
  # shift mode times it to every SE pin and clock-gate test enable. Its setup
  # at the functional clock is no real path and would take every repair pass.
  set_false_path -setup -from [get_ports scan_en]
}

proc load_checkpoint {odb} {
  read_db $odb
  read_libraries
  restrict_cells
  set_parasitics
  read_constraints
}

# The clock port behind a register, through clock gates and buffers. Nets
# already traced are remembered, since thousands of flops share a few.
set clock_port_of_net [dict create]
proc clock_port {net} {
  global clock_port_of_net
  set start $net
  if {[dict exists $clock_port_of_net $start]} {
    return [dict get $clock_port_of_net $start]
  }
  set port ""
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict set clock_port_of_net $start $port
  return $port
}

proc save_checkpoint {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}
