# ----------------------------------------------------------------------------
# route.tcl
# Global routing and repair on the global routes
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corners {slow fast}
read_corner_checkpoint 6_cts $corners
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints func
set_wire_model
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# M2 and M3 carry the cells' pin access and most short nets, so they keep
# more of their tracks in reserve than the long-distance layers above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_route_layer 0.25

# Without -allow_congestion an overflow ends the stage, after the
# congestion report is written, since detailed routing of an overflowing
# placement does not converge
global_route \
  -guide_file $out_dir/7_route.guide \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The first routed sign-off missed hold by 1 ps on register-file inputs at
# FF, which the tree stage had repaired on placement wires. Hold is repaired
# here on the global routes with a 10 ps margin, and in shift mode in a
# session of its own (route_shift_hold.tcl), since the input delays that
# count from the tree's mean arrival cannot be replaced in one session.
set hold_margin 10

# Slew and load are repaired with margins of 20% and 10% for the detailed
# routes, and the fanout of the scan-enable and test-mode trees is held to
# 32. These lose their case values while they are repaired, as in
# placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
repair_test_fanout 32
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
utl::redirectFileBegin $report_dir/global_route_timing.txt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_checkpoint 7_1_global_route
