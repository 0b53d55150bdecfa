# ============================================================================
# synth.tcl    Yosys synthesis of one block
# ============================================================================

yosys -import
set block  $::env(BLOCK)
set design $::env(DESIGN)
set out    build/$block
source flow/lib/kit.tcl
source flow/$block/setup.tcl
file mkdir $out/reports

# Libraries
# Every flavour is read as a black box first, so that kit cells named in the RTL (clock gates,
# reset flops) resolve, and every macro stays a box whatever model the file list brings.
set libs [cell_libs SS $synth_vts]
foreach lib $libs { read_liberty -lib -overwrite $lib }
foreach macro $kit_macros { read_liberty -lib -overwrite [macro_lib $macro] }

# Design
set top   [exec python3 scripts/design_files.py $design --field top]
set files [exec python3 scripts/design_files.py $design]
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach dir [exec python3 scripts/design_files.py $design --field inc] { lappend slang_args -I $dir }
foreach box [concat $kit_macros $synth_blackboxes] { lappend slang_args --blackboxed-module $box }
read_slang {*}$slang_args {*}$files
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Flops are named after the bit they drive before mapping, because mapping leaves them
# with generated names that sign-off reports and scan stitching can't use.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
# Every flop maps to the DFFHQN family, which SDFH replaces at the floorplan
set dont_use {}
foreach pattern $synth_dont_use { lappend dont_use -dont_use $pattern }
dfflibmap -liberty [lindex [cell_libs SS [lindex $synth_vts 0]] end] {*}$dont_use
opt

# Logic
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_abc_driver"
puts $handle "set_load $synth_abc_load"
close $handle
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }
abc -script flow/lib/abc.script -D $synth_delay_target -constr $constraints {*}$liberty_args {*}$dont_use
opt_clean -purge

# Netlist clean-up
# Hardened blocks are built at their parameters' defaults, and the later stages'
# netlist reader refuses the parameter values that the front end leaves on them.
foreach box $synth_blackboxes {
    set cells [tee -q -s result.string dump t:$box]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$box
    }
}
splitnets
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
opt_clean -purge
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
