# Scan chains by location, after global placement: scan_in[k] -> SI ... QN -> scan_out[k]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by domain
set domains [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', not a known clock port"
  }
  dict lappend domains $port $inst
}

# A serpentine over bands of 20 rows keeps each link short; the sequence is
# then cut into chains of equal length.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set chains {}
set core_order [serpentine [dict get $domains core_clk] $band]
set core_count [llength $core_order]
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
  set length [expr {$core_count / 7 + ($chain < $core_count % 7)}]
  lappend chains [list $chain core_clk [lrange $core_order $start [expr {$start + $length - 1}]]]
  incr start $length
}
lappend chains [list 7 axi_clk [serpentine [dict get $domains axi_clk] $band]]

# Each chain ends on a flop that reset clears and that holds its value while
# the block is idle, so scan_out is known in functional mode after reset: the
# last flop of its run with a synchronous reset over a clock enable. Yosys
# keeps the register's cell type in its name. A plain reset flop ($_SDFF_)
# can load unknown data again in the next cycle, as one chain end did.
set ends {}
foreach entry $chains {
  lassign $entry chain clock flops
  set end -1
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {[regexp {\$_SDFFE_P} [[lindex $flops $index] getName]]} {
      set end $index
      break
    }
  }
  if {$end < 0} {
    error "chain $chain on $clock has no flop cleared by reset to end on"
  }
  set last [lindex $flops $end]
  lappend ends [list $chain $clock [concat [lreplace $flops $end $end] [list $last]]]
}
set chains $ends

# stitch
foreach entry $chains {
  lassign $entry chain clock flops
  if {![llength $flops]} {
    error "chain $chain on $clock has no flops"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # scan_out is tied low in the RTL: drop the tie, and any buffer that synthesis
  # put after it, and take the last flop
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
  }
  while {$tied ne "NULL" && ![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$driver getMaster] getName]]} break
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  $scan_out connect $previous
}

# chain report
set report [open $::env(OUT_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain clock flops
  puts $report "chain $chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
