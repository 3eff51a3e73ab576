# ----------------------------------------------------------------------------
# cts_shift_hold.tcl
# Hold repair of the shift mode on the built trees
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corners {slow fast}
read_corner_checkpoint 6_1_cts $corners

# The functional pass leaves the scan ports alone: their hold is checked only
# here, against scan_clk through both trees.
set ::clock_tree_built 1
read_constraints shift
set_wire_model
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
estimate_parasitics -placement

set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min

write_checkpoint 6_cts
