# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Constrained endpoints of one SDC at one corner
# ----------------------------------------------------------------------------

source checks/handoff_views.tcl

read_flat $::env(CORNER) $::env(NETLIST)
read_spef $::env(SPEF)

# The project's SDC measures the tree; the stand-alone one names its
# reference registers itself
if {$::env(PROJECT)} {
  set ::clock_tree_built 1
}
marked SDC {
  read_sdc $::env(SDC)
}

# The project's SDC measures the tree on the parasitics, but OpenSTA times
# the output loads that it sets only once the SPEF is read again
read_spef $::env(SPEF)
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
    puts $output [join [list $check [get_full_name [get_property $path endpoint]] $clock_name \
      [format %.4f [get_property $path slack]] [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $output
puts "ENDPOINTS-WRITTEN"
