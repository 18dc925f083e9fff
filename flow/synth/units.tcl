# -----------------------------------------------------------------------------
# units.tcl : synthesis with the top-level units kept apart
# -----------------------------------------------------------------------------

yosys -import

source $::env(TECH_TCL)
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

# Every setting below follows synth.tcl. Only the hierarchy differs, so a change
# there has to be made here as well.

# ---------------------------------------------------------------- cell views
foreach path $::tech(macro_libs) { read_liberty -lib $path }
foreach path $::tech(synth_libs) { read_liberty -lib $path }
read_liberty -lib $::tech(gate_lib)

# ---------------------------------------------------------------- elaboration
read_slang --top $top --threads $threads --ignore-assertions --keep-hierarchy {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Each instance of the top module stays a module of its own, and everything
# below it is flattened into it.
setattr -set keep_hierarchy 1 $top/t:cxlha_*

# ---------------------------------------------------------------- coarse
setundef -zero -init {t:$*dff*} {%x:+[Q]}
synth -top $top -flatten -nofsm -nordff -run :fine

setattr -unset init w:*
opt_clean -purge
setundef -zero -init {t:$*dff*} {%x:+[Q]}

# ---------------------------------------------------------------- comparators and adders
# Comparisons of two signals, adders and counters move into a submodule of
# their unit, named after it with the suffix _compare. A comparison with a
# constant is a decoder and stays in the unit's own logic.
select -set operand_a {t:$eq} {t:$ne} %u {%x:+[A]} w:* %i {%x:+[A]} {t:$eq} {t:$ne} %u %i
select -set operand_b {t:$eq} {t:$ne} %u {%x:+[B]} w:* %i {%x:+[B]} {t:$eq} {t:$ne} %u %i
setattr -set submod {"compare"} @operand_a @operand_b %i
setattr -set submod {"compare"} {t:$alu} {t:$macc} {t:$macc_v2}
submod

# ---------------------------------------------------------------- fine
setattr -set keep 1 {t:$*dff*}
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# ---------------------------------------------------------------- flops
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use {}
foreach cell $::tech(synth_dont_use) { lappend dont_use -dont_use $cell }
dfflibmap -liberty $::tech(flop_lib) {*}$dont_use
setattr -unset keep {t:*DFF*}
opt -purge

# ---------------------------------------------------------------- logic
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::tech(abc_driver)"
puts $handle "set_load $::tech(abc_load_ff)"
close $handle

set libs {}
foreach path $::tech(synth_libs) { lappend libs -liberty $path }
setundef -zero
abc {*}$libs {*}$dont_use -constr $constraints \
  -script [file join [file dirname [file normalize [info script]]] abc.script]
opt_clean -purge

# ---------------------------------------------------------------- netlist clean-up
hilomap -singleton -hicell {*}$::tech(tie_high) -locell {*}$::tech(tie_low)
insbuf -buf {*}$::tech(buffer)
splitnets
opt_clean -purge

check -assert -mapped
set stat_libs $libs
lappend stat_libs -liberty $::tech(gate_lib)
foreach path $::tech(macro_libs) { lappend stat_libs -liberty $path }
tee -o [file join $out_dir stat.txt] stat -top $top {*}$stat_libs
tee -q -o [file join $out_dir stat.json] stat -json -top $top

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $top.v]
