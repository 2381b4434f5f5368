# ============================================================================
# synth.tcl : Yosys synthesis of lsi against the slow Liberty
# ============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]
set top    [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set out    $build/1_synth
file mkdir $build
cd $root

# ---- libraries ---------------------------------------------------------------
lassign [corner_libs $synth_corner] cell_lib sram_lib
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# The SRAM and the wrappers' kit cells stay black boxes.
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# ---- sources -----------------------------------------------------------------
set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang --top $top {*}$sources
hierarchy -check -top $top

# ---- generic synthesis -------------------------------------------------------
synth -top $top -flatten -run :fine
synth -top $top -run fine:check

# Registers take the name of the wire they drive, bit by bit, so that every
# flip-flop keeps its RTL name through mapping and layout.
splitnets
yosys rename -wire -move-to-cell t:*DFF*
opt_clean -purge

# ---- mapping -----------------------------------------------------------------
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraints $out.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load [expr {$abc_load_ff / 1000.0}]"
close $handle
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $abc_period_ps -script $abc_script

# Bus ports stay whole, so that the netlist's ports are the RTL's.
setundef -zero
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# ---- checks and counts -------------------------------------------------------
check -assert -mapped
tee -o $out.stat stat -liberty $cell_lib -liberty $sram_lib

set cells  [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_*]] "\n"]]
set flops  [llength [split [string trim [tee -q -s result.string select -list t:$flop_cell]] "\n"]]
set macros [llength [split [string trim [tee -q -s result.string select -list t:$sram_cell]] "\n"]]
set handle [open $out.counts w]
puts $handle [format "%-20s %8d" cells $cells]
puts $handle [format "%-20s %8d" buffers $buffers]
puts $handle [format "%-20s %8d" cells_no_buffers [expr {$cells - $buffers}]]
puts $handle [format "%-20s %8d" flip_flops $flops]
puts $handle [format "%-20s %8d" macros $macros]
close $handle
puts [exec cat $out.counts]

write_verilog -noattr -noexpr -nohex -nodec $out.v
