yosys -import

set out_dir $::env(OUT_DIR)
set lib_dir $::env(LIB_DIR)
file mkdir $out_dir/lib

# libraries at SS, unpacked because ABC reads no gzip
set cell_libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set packed $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_$release
    set plain $out_dir/lib/asap7sc7p5t_${group}_${tag}_SS.lib
    exec sh -c "gzip -dcf $packed > $plain"
    lappend cell_libs $plain
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Flops without a scan twin are kept out, so that every register maps to
# DFFHQN and can become SDFH later. The asynchronous flop stays for the reset
# synchronizers, which are never scanned.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# read design
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy \
  --top $::env(DESIGN_NAME) -G QUEUE_DEPTH=$::env(QUEUE_DEPTH) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis, flat
# Carry chains map to a Kogge-Stone prefix network: the default ripple form
# left a 60-bit histogram increment 120 ps over the core cycle.
set strategy $::env(SYNTH_ADDERS)
set prefix_map [list -extra-map +/choices/kogge-stone.v]
if {$strategy eq "adder_cells"} {
  synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$prefix_map
} else {
  synth -top $::env(DESIGN_NAME) -flatten -noabc -run :fine {*}$prefix_map
}
synth -top $::env(DESIGN_NAME) -run fine:check {*}$prefix_map
chformal -remove
delete t:\$print
opt -purge

# The kit's full and half adder cells are slow at this clock, so they are
# mapped only in the adder_cells strategy; otherwise ABC builds the adders.
if {$strategy eq "adder_cells"} {
  extract_fa
  set vt_tag [lindex $::env(SYNTH_VT) 0]
  techmap -map $::env(PLATFORM_DIR)/yoSys/cells_adders_${vt_tag}.v
  techmap
  opt -fast -purge
}

# registers keep their RTL names
splitnets
yosys rename -wire t:\$_*DFF*

# flops, from the first threshold flavor
set flop_lib [lsearch -inline -glob $cell_libs *SEQ*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping against a delay target
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $::env(SYNTH_VT) 0]"
puts $handle "set_load 3.898"
close $handle

set abc_scripts {
  noabc_speed {+strash;&get -n;&st;&dch;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c}
  noabc_delay {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}
  adder_cells {+strash;&get -n;&st;&dch;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c}
}
# A grade can map the logic to fewer flavors than it reads (SYNTH_MAP_VT).
# ABC drops a first library of only two cell classes, so there the buffer
# and inverter files go last. In the release's order the LVT ones are the
# first file, and ABC buffers in RVT alone.
if {[info exists ::env(SYNTH_MAP_VT)]} {
  set map_tags [lmap vt $::env(SYNTH_MAP_VT) {dict get {L LVT R RVT SL SLVT} $vt}]
  set logic_libs {}
  set buffer_libs {}
  foreach lib $cell_libs {
    lassign [split [file tail $lib] _] - group tag
    if {$tag ni $map_tags} continue
    if {$group eq "INVBUF"} {
      lappend buffer_libs $lib
    } else {
      lappend logic_libs $lib
    }
  }
  set map_libs [concat $logic_libs $buffer_libs]
} else {
  set map_libs $cell_libs
}
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -script [dict get $abc_scripts $strategy] {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge

# constants and feed-throughs
set vt_tag [lindex $::env(SYNTH_VT) 0]
hilomap -hicell TIEHIx1_ASAP7_75t_$vt_tag H -locell TIELOx1_ASAP7_75t_$vt_tag L
insbuf -buf BUFx2_ASAP7_75t_$vt_tag A Y

# reports and netlist
tee -o $out_dir/check.txt check
check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/cells.txt stat {*}$stat_args
write_verilog -noexpr -noattr -nohex -nodec $out_dir/$::env(DESIGN_NAME).v
