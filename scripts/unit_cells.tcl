# ==============================================================================
# unit_cells.tcl
# Lane synthesis with its hierarchy kept, for cells by unit
# ==============================================================================

yosys -import
source flow/config.tcl

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set period  903.3

# ------------------------------------------------------------------------------
# Cells and macros as black boxes
# ------------------------------------------------------------------------------

set lib_args {}
foreach file [corner_libs ss] {
    read_liberty -overwrite -setattr liberty_cell -lib $file
    lappend lib_args -liberty $file
}
read_liberty -overwrite -setattr liberty_cell -lib $sram_lib

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# ------------------------------------------------------------------------------
# Read RTL
# ------------------------------------------------------------------------------

set sources [lsort [glob $rtl_dir/$level/*.sv]]
# read_slang flattens the design unless told to keep the hierarchy
set slang_args [list -D SYNTHESIS --top $design --ignore-assertions --compat=vcs --keep-hierarchy]
if {$revision eq "final"} { lappend slang_args -D REVISION_FINAL }
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $design

# ------------------------------------------------------------------------------
# Synthesis as in flow/synth.tcl, without -flatten
# ------------------------------------------------------------------------------

# Logic is not optimized across unit boundaries here, so the units add up to
# more cells than the flat netlist of the flow (57,712 against 50,450 at base).
synth -top $design -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_????_} 01 \
    -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01 -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 \
    -cell {$_DLATCH_?_} 01 -cell {$_DLATCH_???_} 01
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------

techmap -map $platform_dir/yoSys/cells_latch_L.v
dfflibmap -liberty [flop_lib ss] {*}$dont_use_args
opt
setundef -zero

set constr $build/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check -assert -mapped
tee -q -o $build/unit_cells.json stat -json -top $design {*}$lib_args -liberty $sram_lib
tee -o $build/unit_cells.txt stat -top $design {*}$lib_args -liberty $sram_lib
