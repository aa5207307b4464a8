# Functional patch of the size-histogram ECO on release 1.0's final database
source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(START_ODB)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_$::env(ECO_NAME)

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# cell function without drive strength and threshold flavor
proc cell_function {master_name} {
  regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} $master_name {} function
  return $function
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net a buffer chain starts from
proc root_net {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the loads of a net and of the buffers behind it
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[net_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in the start database"
  }
  return $inst
}

# boundary nets: register and macro outputs and input ports
set net_map [dict create]
dict for {name source} $eco_nets {
  switch [lindex $source 0] {
    pin {
      set inst [find_inst $block [lindex $source 1]]
      set iterm [$inst findITerm [lindex $source 2]]
      dict set net_map $name [root_net [$iterm getNet]]
    }
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        error "port [lindex $source 1] is not in the start database"
      }
      dict set net_map $name [$bterm getNet]
    }
  }
}

# nets whose pins change, to be routed again
set touched [dict create]

# Cone cells in input-first order. A cell whose function and inputs equal
# those of a cell already in the database is not copied: its output is taken
# from that cell, so shared logic of the read path is not built twice.
set output_pins {Y QN CON SN}
set pending [dict keys $eco_cells]
set created {}
set reused 0
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    lassign [dict get $eco_cells $name] master_name connections
    set inputs {}
    set output_net ""
    set ready 1
    foreach {pin net} $connections {
      if {$pin in $output_pins} {
        set output_net $net
        set output_pin $pin
      } elseif {[dict exists $net_map $net]} {
        lappend inputs $pin [dict get $net_map $net]
      } else {
        set ready 0
      }
    }
    if {!$ready} {
      lappend waiting $name
      continue
    }

    set match NULL
    if {[llength $inputs]} {
      set first_net [lindex $inputs 1]
      foreach load [net_loads $first_net] {
        set candidate [$load getInst]
        if {[cell_function [[$candidate getMaster] getName]] ne [cell_function $master_name]} continue
        set wanted {}
        set found {}
        foreach {pin net} $inputs {
          set candidate_pin [$candidate findITerm $pin]
          if {$candidate_pin eq "NULL" || [$candidate_pin getNet] eq "NULL"} break
          lappend wanted $net
          lappend found [root_net [$candidate_pin getNet]]
        }
        # inputs of a symmetric gate may come in any order
        if {[regexp {^(N?AND|N?OR|XN?OR)[0-9]$} [cell_function $master_name]]} {
          set wanted [lsort $wanted]
          set found [lsort $found]
        }
        set same [expr {$wanted eq $found}]
        if {$same} {
          set match [$candidate findITerm $output_pin]
          break
        }
      }
    }
    if {$match ne "NULL"} {
      dict set net_map $output_net [root_net [$match getNet]]
      incr reused
      continue
    }

    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_[plain_name $name]]
    set net [odb::dbNet_create $block ${prefix}_[plain_name $output_net]]
    [$inst findITerm $output_pin] connect $net
    foreach {pin input_net} $inputs {
      [$inst findITerm $pin] connect $input_net
      dict set touched [$input_net getName] $input_net
    }
    dict set net_map $output_net $net
    dict set touched [$net getName] $net
    lappend created $inst
  }
  if {[llength $waiting] == [llength $pending]} {
    error "cone cells with unresolved inputs: $waiting"
  }
  set pending $waiting
}

# changed registers take the new cones
set old_nets {}
foreach {register net} $eco_sinks {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[lindex [split [plain_name [$candidate getName]] "\$"] 0] eq $register} {
      set inst $candidate
    }
  }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [dict get $net_map $net]
  dict set touched [[dict get $net_map $net] getName] [dict get $net_map $net]
  lappend old_nets $old
  dict set touched [$old getName] $old
}

# sweep the gates left without loads
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(S?DFF|ASYNC|ICG|TIE)} $master_name]} continue
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
    dict set touched [$input_net getName] $input_net
    lappend work $input_net
  }
  lappend removed [list [$inst getName] $master_name]
  odb::dbInst_destroy $inst
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

puts "patch: [llength $created] cells added, $reused cone cells found in the database, [llength $removed] cells removed"
puts "patch: [dict size $touched] nets to route"

# New cells start at the mean of the placed cells that they connect to, in
# input-first order, so that each one is pulled towards its cone.
foreach inst $created {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  $inst setLocation [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
  $inst setPlacementStatus PLACED
}

# New cells may take only fill sites with no signal wire over them, so that
# their pins can be reached without moving the wires of kept nets (run E1).
# The finishing stage fills the sites left over. Every other cell is locked,
# so legalization moves only the new cells.
set handle [open $::env(CLEAR_FILL)]
set clear_fill [split [string trim [read $handle]] "\n"]
close $handle
foreach name $clear_fill {
  odb::dbInst_destroy [find_inst $block $name]
}
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $created} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
check_placement -verbose -report_file_name $::env(OUT_DIR)/placement_check.rpt
global_connect

# touched nets lose their wires
set handle [open $::env(OUT_DIR)/routed_nets.txt w]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle [$net getName]
}
close $handle

set handle [open $::env(OUT_DIR)/removed_cells.txt w]
foreach cell $removed {
  puts $handle [join $cell " "]
}
close $handle

save_checkpoint $::env(OUT_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(OUT_DIR)/$::env(DESIGN_NAME).def
