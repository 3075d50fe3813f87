# ============================================================================
# synth.tcl
# Yosys synthesis of lsq to ASAP7 cells
# ============================================================================
yosys -import
source [file join [file dirname [info script]] config.tcl]

set netlist  $flow_dir/1_synth.v
set reports  $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib [concat $slow_libs [list $macro_lib]] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The macro stays a black box: its simulation model is not read here
read_slang -D SYNTHESIS --top $design --threads $threads \
    --blackboxed-module $macro_name {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $design -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Name every flop after the register it holds, so equivalence pairs them by name
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_*DLATCH*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
set liberty_args {}
foreach lib $slow_libs { lappend liberty_args -liberty $lib }

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Delay-driven mapping, without the kit's adder cells
set constraints $flow_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $core_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
