# -----------------------------------------------------------------------------
# synth.tcl : flat Yosys synthesis onto ASAP7 cells
# -----------------------------------------------------------------------------

yosys -import

source $::env(TECH_TCL)
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- cell views
# Macros and the clock gate cell are instantiated in the RTL and stay black boxes.
foreach path $::tech(macro_libs) { read_liberty -lib $path }
foreach path $::tech(synth_libs) { read_liberty -lib $path }
read_liberty -lib $::tech(gate_lib)

# ---------------------------------------------------------------- elaboration
read_slang --top $top --threads $threads --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# ---------------------------------------------------------------- coarse
# Flops get an initial value of 0, which the RTL comparison also assumes.
# Without one, a flop with no reset that only ever loads a 1 (the constant
# bits of h2d_req_uqid) became a tie cell. State machines keep their RTL
# encoding and ROM outputs stay unregistered, so that every flop has its RTL
# partner.
setundef -zero -init {t:$*dff*} {%x:+[Q]}
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -nofsm -nordff -run :fine

# With init values on the register wires, the clean-up would name flops after
# them instead of their top-level aliases, so the values are set again after it.
setattr -unset init w:*
opt_clean -purge
setundef -zero -init {t:$*dff*} {%x:+[Q]}

# ---------------------------------------------------------------- fine
# Flops are kept through the fine step, because merging two that load the same
# value renamed filter-bank registers that the RTL comparison pairs by name.
setattr -set keep 1 {t:$*dff*}

# Adders get a Kogge-Stone carry tree instead of the kit's full and half adder
# cells, which are slow at the slow corner.
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
opt -purge

# ---------------------------------------------------------------- flops
# Flops take the name of the register bit they hold, which equivalence and the
# scan swap rely on.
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

# The script maps for least delay rather than to the period, which leaves slack
# for wires and the clock tree. The stock delay-target script missed the clock
# on this design before placement. It maps once: a second restructuring round
# duplicated 8,181 cells of logic, and their wires raised the global-route
# overflow of one placement trial from 21,006 to 58,418 (r22).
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
tee -o [file join $out_dir stat.txt] stat {*}$stat_libs
tee -q -o [file join $out_dir stat.json] stat -json

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir $top.v]
