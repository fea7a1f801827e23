# Synthesis of the jdc block with Yosys
yosys -import

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)

# Cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(SS_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL, with the defines of a grade (none for the released block)
set defines {}
foreach define $::env(RTL_DEFINES) { lappend defines -D $define }
read_slang --top $::env(DESIGN) --ignore-assertions --keep-hierarchy {*}$defines {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# The clock gates of jdc_clock_gate are part of the design, not logic to optimize
setattr -set keep 1 t:ICG*

# The two sides of the register port stay whole modules until mapping, so
# their flops are named from their own ports (u_registers.acknowledge_data and
# so on) and the crossing constraints can name them. Flattened, a flop takes
# the name of whichever alias of its output survives.
setattr -mod -set keep_hierarchy 1 {jdc_register_port$*} {jdc_registers$*}

# Generic synthesis. Carry chains become Kogge-Stone prefix trees and multipliers
# Booth-encoded. Full adders are not extracted to the kit's FA and HA cells,
# which make slow multipliers on ASAP7; ABC maps the whole logic instead.
synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run :coarse

# The coarse steps of synth are listed here so that memory can take -nowiden,
# which is the only change from synth's own list. Read-slang makes every unpacked
# array a memory, and widened ports fold its words into fewer wide ones
# (u_correlator.even_high[1] would hold positions 8 to 14), so the flops would lose
# the array indices by which the RTL comparison pairs them.
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap -nowiden
opt_clean
setattr -set keep 1 t:ICG*
synth -top $::env(DESIGN) -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Registers keep the names of their RTL signals so that equivalence can match them
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops: DFFHQNx1 only here; sizing may move to x2 and x3, which have scan twins
set flop_dont_use {}
foreach cell $::env(DONT_USE) { lappend flop_dont_use -dont_use $cell }
foreach lib $::env(SYNTH_LIBS) {
  if {[string match *SEQ* $lib]} { set seq_lib $lib }
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# Logic, mapped for delay at the slow corner
setundef -zero
set abc_args {}
foreach lib $::env(SYNTH_LIBS) { lappend abc_args -liberty $lib }
foreach cell $::env(DONT_USE) { lappend abc_args -dont_use $cell }
set constr [open $flow_dir/abc.constr w]
puts $constr "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constr "set_load 4.0"
close $constr
abc -D $::env(SYNTH_DELAY_PS) -constr $flow_dir/abc.constr {*}$abc_args

# One flat level, then no assign statements and constants from tie cells
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(PORT_BUFFER)
opt_clean -purge

# Reports
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(SS_LIBS) $::env(MACRO_LIBS)] { lappend stat_libs -liberty $lib }
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
