# ============================================================================
# synth.tcl    Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import

set design    $::env(DESIGN)
set out_dir   $::env(OUT_DIR)
source $::env(FLOW_DIR)/config/kit.tcl
source $::env(FLOW_DIR)/config/$design.tcl

set slow_libs [corner_libs slow]
set seq_lib   [lsearch -inline $slow_libs *SEQ_[lindex $vt_flavours 0]_*]
set lib_args  {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Kit cells and the SRAM are read as black boxes so that the wrappers bind
# to them.
foreach lib [concat $slow_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --top $design --ignore-assertions]
foreach module $synth_blackboxes {
  if {$module ne $sram_master} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $design -run :fine -noabc
opt -purge
synth -top $design -run fine: -noabc

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Flops are named after the register bit they hold, which the equivalence
# check matches on.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------
# The gates come with SE tied low and are then joined to scan_en, the test
# enable of every clock gate.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bits
set gates [tee -q -s result.string select -list t:$clock_gate_cell]
yosys cd $design
foreach gate [split [string trim $gates] "\n"] {
  if {$gate eq ""} continue
  yosys connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

set abc_constraints $out_dir/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $buffer_cell"
puts $file "set_load $abc_load"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $abc_constraints -D $synth_period

splitnets
opt_clean -purge
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

# ----------------------------------------------------------------------------
# Checks and netlist
# ----------------------------------------------------------------------------
# The front end keeps the lane's default parameter on its black-box
# instances, which the placer's netlist reader does not take.
setparam -unset EXPECT_DEPTH t:dvse_lane
tee -o $out_dir/reports/synth_check.txt check -assert -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args -liberty $sram_lib
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v
