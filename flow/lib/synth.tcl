yosys -import
source flow/barwing_xtp12/setup.tcl
set build $::env(FLOW_BUILD)
set libs [corner_libs $corner]

# kit cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaborate
set slang_args [list --top $design --compat=vcs --ignore-assertions --keep-hierarchy]
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Arrays are read as memories, so that their flops are named by word and
# bit as in the RTL, and mapped to flops here, ahead of the coarse passes.
# Their port sharing would merge the two head reads of the servo FIFO into
# one read at a pointer that srv_ready selects, which put srv_ready ahead of
# the whole entry select and missed setup by 42 ps after the tree.
yosys proc
memory_collect
memory_map
opt_clean

# coarse
synth -flatten -top $design -run :fine -booth -extra-map +/choices/kogge-stone.v
synth -top $design -run fine: -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# Each flop takes the name of the register bit that it drives, so that scan,
# timing reports, constraints and equivalence name it as the RTL does.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean

# A flop that drives an output port directly takes the port's own name, and
# the SPEF node srv_data[0]:12 of the port net then reads as a pin of the
# flop srv_data[0]. Such flops take the suffix _q.
select -write $build/synth_ports.txt o:*
select -write $build/synth_flops.txt t:*DFF*
set channel [open $build/synth_ports.txt]
set ports {}
foreach line [split [string trim [read $channel]] "\n"] {
  dict set ports [string range $line [string length $design/] end] 1
}
close $channel
set channel [open $build/synth_flops.txt]
yosys cd $design
foreach line [split [string trim [read $channel]] "\n"] {
  set name [string range $line [string length $design/] end]
  if {[regexp {^(.*?)(\[[0-9]+\])?$} $name -> base index] && [dict exists $ports $base]} {
    yosys rename $name ${base}_q$index
  }
}
yosys cd ..
close $channel

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lindex [lsearch -all -inline $libs *SEQ_LVT*] 0]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# combinational mapping
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.0"
close $file
abc -script flow/lib/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# reports
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
