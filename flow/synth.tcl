# ----------------------------------------------------------------------------
# synth.tcl
# RTL to mapped ASAP7 netlist
# ----------------------------------------------------------------------------

yosys -import
package require json
source flow/settings.tcl

set out_dir     $::env(FLOW_OUT)
set report_dir  $out_dir/reports
set stub_dir    [expr {[info exists ::env(FLOW_STUB)] ? $::env(FLOW_STUB) : ""}]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_liberty -lib $macro_lib

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# With a stub folder, a stub of the same name stands in for its file
set design [json::json2dict [read [open design.json]]]
set rtl_files {}
foreach file [dict get $design files] {
  set stub $stub_dir/[file tail $file]
  if {$stub_dir ne "" && [file exists $stub]} {
    lappend rtl_files $stub
  } elseif {[file exists $file]} {
    lappend rtl_files $file
  } elseif {$stub_dir eq ""} {
    error "missing RTL file $file"
  }
}
puts "RTL files: $rtl_files"

read_slang {*}$rtl_files --top [dict get $design top]
hierarchy -check -top [dict get $design top]

# Register arrays are mapped to flops word by word before generic synthesis,
# which would merge the words of an array into one wide word, so every flop
# keeps the name of its RTL element
yosys proc
memory_collect
memory_map

# Registers with equal next states, such as the request pick's retry bit and
# retry_valid, are kept apart. Merged, one of them has no flop of its own and
# the sign-off's rtl check cannot pair it with the RTL.
setattr -set keep 1 t:$*dff*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Immediate assertions are for simulation only. Carries use a Kogge-Stone
# tree in place of the default ripple, which left 20 levels in a counter.
synth -top [dict get $design top] -flatten -noabc -run :fine
chformal -remove
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top [dict get $design top] -flatten -noabc -run fine:
setattr -unset keep t:*DFF*
opt_clean -purge

# Flops take the names of the registers they hold
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Only the reset synchronisers may take the asynchronous flop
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
# Mapped for delay without ABC's buffering, which placement redoes anyway
abc -D [expr {int($::env(ABC_DELAY_PS))}] {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties, buffers and checks
# ----------------------------------------------------------------------------

setundef -zero
hilomap -hicell {*}[list $tie_high H] -locell {*}[list $tie_low L]
insbuf -buf {*}[list $buffer A Y]
opt_clean -purge
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_stat.txt stat -liberty $seq_lib -liberty $macro_lib {*}$liberty_args

# Flops per domain, counted from the root of each domain's clock
proc count_selection {args} {
  set text [yosys tee -q -s result.string select -count {*}$args]
  if {![regexp {(\d+) objects} $text -> count]} {
    error "cannot read selection count from '$text'"
  }
  return $count
}

set report [open $report_dir/synth_cells.txt w]
puts $report [format "%-24s %8d" cells [count_selection t:*]]
puts $report [format "%-24s %8d" flops [count_selection t:*DFF*]]
puts $report [format "%-24s %8d" macros [count_selection t:$macro_name]]
foreach {domain occ} {core u_occ_core fab u_occ_fab} {
  set root "c:${occ}.u_shift_mux.u_and_or"
  set direct [count_selection $root %co2 t:*DFF* %i]
  set gated  [count_selection $root %co2 t:ICG* %i %co2 t:*DFF* %i]
  puts $report [format "%-24s %8d" flops_$domain [expr {$direct + $gated}]]
}
foreach tag $vt_tags {
  puts $report [format "%-24s %8d" cells_${tag}vt [count_selection t:*_ASAP7_75t_$tag]]
}
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
