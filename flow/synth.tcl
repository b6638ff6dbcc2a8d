# ============================================================================
# synth.tcl : Yosys synthesis onto the ASAP7 SS libraries
# ============================================================================
yosys -import

set out_dir $::env(STAGE_DIR)
set cell_libs $::env(CELL_LIBS)
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read cells, macros and RTL
# ----------------------------------------------------------------------------
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top demod --keep-hierarchy --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top demod

# Kit cells placed by hand in the clock unit and the wrappers must survive
# every optimization pass unchanged.
setattr -set keep 1 {t:*_ASAP7_75t_*}
setattr -set keep 1 {*}[lmap macro $::env(MACROS) {string cat t: $macro}]

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
yosys proc

# Map the register arrays before the memory passes. Those widen an array
# into rows of several elements, and the flops then take row names that
# pair with the wrong elements of the RTL.
memory_collect
memory_map
opt_clean

# The reset copies load the same signal on the same clock, and the merge
# pass would fold them back into one flop driving a net across the die.
# The core and half reset flops stay apart from their copies as well, so
# each keeps its own name and its own load. The quarter reset flop has no
# load and is still removed.
setattr -set keep 1 {reset_copy*/t:$dff}
setattr -set keep 1 clock_reset*/w:core_reset clock_reset*/w:half_reset %u \
  clock_reset*/w:quarter_reset %u {%ci1:+$dff[Q]} {clock_reset*/t:$dff} %i

# Where a register also drives a port or a shifted copy, mark its own wire
# so that the alias pass keeps the register's name on the flop output.
setattr -set register_name 1 {t:$dff} {t:$adff} %u {t:$dffsr} %u {t:$aldff} %u \
  {t:$dlatch} %u {%co:+[Q]} w:* %i

flatten -separator /
synth -top demod -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# Flop names
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
# Yosys's own delay script with -D keeps fast adders; the platform's speed
# script turned the wide CORDIC and MAC adders into ripple chains. The
# target covers the logic between flops only, so it is set below the period.
abc \
  {*}$abc_libs {*}$dont_use -constr $out_dir/abc.constr -D $::env(ABC_DELAY_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/check.rpt check
set stat_libs $abc_libs
foreach lib $::env(MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/stat.rpt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/demod.v
