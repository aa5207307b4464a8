# Fan-in cones of the changed registers in the resynthesized netlist
source $::env(FLOW_DIR)/common.tcl
read_lefs
read_verilog $::env(ECO_SYNTH)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# registers by their RTL name, without the mapping suffix and escapes
proc find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[lindex [split [string map {\\ {}} [$inst getName]] "\$"] 0] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pattern {DFF* SDF* ASYNC_DFF* ICG* DHL* DLL*} {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# The cone ends at register and macro outputs and at input ports. Each of its
# nets is written by name, and each boundary net by the pin that drives it, so
# that the patch can find it in the placed database.
set cone_cells [dict create]
set cone_nets [dict create]
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  error "net [$net getName] has no driver"
}

proc trace_net {net} {
  global cone_cells cone_nets
  set name [$net getName]
  if {[dict exists $cone_nets $name]} {
    return
  }
  set source [net_source $net]
  if {[lindex $source 0] eq "port"} {
    dict set cone_nets $name [list port [lindex $source 1]]
    return
  }
  lassign $source kind inst pin
  if {[is_boundary $inst]} {
    dict set cone_nets $name [list pin [$inst getName] $pin]
    return
  }
  dict set cone_nets $name [list cone]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set input_net [$iterm getNet]
    lappend connections [[$iterm getMTerm] getName] [$input_net getName]
    if {![$iterm isOutputSignal]} {
      trace_net $input_net
    }
  }
  dict set cone_cells [$inst getName] [list [[$inst getMaster] getName] $connections]
}

set sinks {}
foreach name $::env(ECO_REGISTERS) {
  set register [find_register $block $name]
  set net [[$register findITerm D] getNet]
  trace_net $net
  lappend sinks $name [$net getName]
}

# cone file, read by the patch
set handle [open $::env(OUT_DIR)/cones.tcl w]
puts $handle "# written by eco/size_bins/cones.tcl from $::env(ECO_SYNTH)"
puts $handle "set eco_sinks [list $sinks]"
puts $handle "set eco_nets [list $cone_nets]"
puts $handle "set eco_cells [list $cone_cells]"
close $handle
puts "cones: [llength $::env(ECO_REGISTERS)] registers, [dict size $cone_cells] cells, [dict size $cone_nets] nets"
