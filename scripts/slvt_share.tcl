# SLVT share of the placed standard cells in the final database
# openroad -exit -no_init scripts/slvt_share.tcl, database in SLVT_SHARE_DB

set database build/flow/final/bseg.odb
if {[info exists ::env(SLVT_SHARE_DB)]} {
  set database $::env(SLVT_SHARE_DB)
}
set limit_pct 32.0

if {[catch {
  if {![file exists $database]} {
    error "missing database $database"
  }
  read_db $database
  set block [ord::get_db_block]

  # Fill, decap and tap cells are left out, as the cell count leaves them out.
  set placed 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
    incr placed
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  if {$placed == 0} {
    error "no placed standard cells in $database"
  }
} message]} {
  puts "FAIL SLVT share: $message"
  exit 1
}

set share [expr {100.0 * $slvt / $placed}]
set summary [format "SLVT share %.1f%% (%d of %d placed cells, limit %.0f%%)" $share $slvt $placed $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL $summary"
  exit 1
}
puts "PASS $summary"
exit 0
