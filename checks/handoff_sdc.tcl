# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Constrained endpoints of one SDC at one corner
# ----------------------------------------------------------------------------

source checks/handoff_views.tcl

read_flat $::env(CORNER) $::env(NETLIST) $::env(SPEF)

# The project's SDC measures the tree; the stand-alone one names its
# reference registers itself
if {$::env(PROJECT)} {
  set ::clock_tree_built 1
}
marked SDC {
  read_sdc $::env(SDC)
}
marked SETUP {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

# ----------------------------------------------------------------------------
# Worst slack of every endpoint
# ----------------------------------------------------------------------------

set output [open $::env(ENDPOINTS) w]
foreach {delay check} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -slack_max 1e30 -slack_min -1e30] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    puts $output [format "%s\t%s\t%s\t%.4f" $check [get_full_name [get_property $path endpoint]] \
      $clock_name [get_property $path slack]]
  }
}
close $output
puts "ENDPOINTS-WRITTEN"
