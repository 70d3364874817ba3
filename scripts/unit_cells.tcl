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

# arrays to flops, as in the flat synthesis
yosys proc
memory_collect
memory_map
opt_clean

# units kept as modules
# The elaborator gives every instance its own module, named after the
# instance path, so each kept module is exactly one unit instance. Clock
# gates, synchronizers, FIFOs, correlator columns and SRAM wrappers are
# flattened into the unit that holds them.
set units {reset_sync lane_rx step_join aligner det_parser xtp_regs run_ctrl estimator servo_out bit_history correlator history_bank solver solver_mul recip_seed}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# coarse
synth -flatten -top $design -run :fine -booth -extra-map +/choices/kogge-stone.v
synth -top $design -run fine: -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# register names
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean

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
set constraints $build/unit_cells.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.0"
close $file
abc -script flow/lib/abc.script {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# counts
check -assert -mapped
tee -q -o $build/reports/unit_cells.json stat -json
