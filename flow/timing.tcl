# ----------------------------------------------------------------------------
# timing.tcl
# Slow-corner timing of one mode at placement
# ----------------------------------------------------------------------------

source flow/common.tcl

set mode $::env(MODE)
read_checkpoint 5_place
read_constraints $mode
set_wire_model

# ----------------------------------------------------------------------------
# Locked margins
# ----------------------------------------------------------------------------

# The sign-off limits give each clock's uncertainty in ns; the SDC is in ps.
# The derates are the sign-off's: 5% on cells and nets, 10% on the macro.
set limits [exec python3 -c {
import json, tomllib
limits = tomllib.load(open("signoff/kamacite_biu.limits.toml", "rb"))
print(json.dumps(limits["timing"]["clock"]))
}]
package require json
foreach entry [json::json2dict $limits] {
  if {$mode ni [dict get $entry modes]} {
    continue
  }
  lassign [dict get $entry uncertainty_ns] hold setup
  foreach clock [dict get $entry name] {
    set_clock_uncertainty -hold  [expr {1000 * $hold}]  [get_clocks $clock]
    set_clock_uncertainty -setup [expr {1000 * $setup}] [get_clocks $clock]
  }
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro_name]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro_name]

estimate_parasitics -placement
check_constraints $report_dir/check_setup_$mode.txt

# ----------------------------------------------------------------------------
# Slack per clock
# ----------------------------------------------------------------------------

proc clock_slack {clock delay} {
  set worst 1e30
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list $worst $total $count]
}

set report [open $out_dir/reports/timing_$mode.txt w]
puts $report [format "%-10s %-6s %12s %14s %10s" clock check wns_ps tns_ps failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach {delay check} {max setup min hold} {
    lassign [clock_slack $clock $delay] worst total count
    if {$worst >= 1e29} {
      puts $report [format "%-10s %-6s %12s %14s %10s" $clock $check - - -]
    } else {
      puts $report [format "%-10s %-6s %12.1f %14.1f %10d" $clock $check $worst $total $count]
    }
  }
}
close $report

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

utl::redirectFileBegin $out_dir/reports/paths_$mode.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
