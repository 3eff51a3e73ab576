# ----------------------------------------------------------------------------
# unit_cells.tcl
# Hierarchical synthesis for the cell count of each unit
# ----------------------------------------------------------------------------

yosys -import
package require json
source flow/settings.tcl

set out_dir $::env(UNIT_OUT)
file mkdir $out_dir

foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib

set design [json::json2dict [read [open design.json]]]
set top    [dict get $design top]
set depth  [expr {[info exists ::env(DEPTH)] ? $::env(DEPTH) : ""}]
set params {}
if {$depth ne ""} {
  lappend params -G REQ_QUEUE_DEPTH=$depth
}
read_slang {*}[dict get $design files] --top $top --keep-hierarchy {*}$params
hierarchy -check -top $top

# Same steps as synth.tcl, with the hierarchy kept, so each module is mapped
# on its own and optimisation across unit boundaries is lost
yosys proc
memory_collect
memory_map
synth -top $top -noabc -run :fine
chformal -remove
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -noabc -run fine:
opt_clean -purge

set seq_lib [lindex $slow_libs 0]
set dont_use_args {}
set flop_dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
  if {$cell ne "DFFASRHQN*"} {
    lappend flop_dont_use_args -dont_use $cell
  }
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use_args
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D [expr {int($::env(ABC_DELAY_PS))}] {*}$liberty_args {*}$dont_use_args
opt_clean -purge
setundef -zero
hilomap -hicell {*}[list $tie_high H] -locell {*}[list $tie_low L]
insbuf -buf {*}[list $buffer A Y]
opt_clean -purge

write_json $out_dir/units.json
