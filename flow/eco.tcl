# ----------------------------------------------------------------------------
# eco.tcl
# Slew, load and hold repair on the routed database
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corners {slow fast}
read_corner_checkpoint 7_route $corners
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each instance's place and cell are recorded for the count of changes
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Violations on the parasitics of the detailed routes, extracted by
# eco_extract.tcl
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
unset_case_analysis [get_ports {scan_en test_mode}]
utl::redirectFileBegin $report_dir/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# The resizer buffers only on its own estimate, so slew, load and the
# test-signal fanout are repaired on placement wires with the margins of
# the global-route stage.
# The scan enable and test mode stay free of their case values here.
set_wire_model
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_test_fanout 32

# The fanout repair splits a net with BUFx2 cells and leaves their slew
# unchecked (350 ps on 32 SE pins in route-4), so slew is repaired again,
# with the fanout limit lifted from the functional nets
set_max_fanout 100000 [current_design]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold on the extracted parasitics, which new nets lack
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $place_before $name] || [dict get $place_before $name] ne $now} {
    incr changed
  }
}
puts "ECO: $changed instances added, moved or resized"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net is routed again from new guides. Routed again net by net, with
# the other wires kept, route-4's ECO stopped with DRT-1231 (a pin without
# access point) on a net that the ECO had not touched.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_route_layer 0.25
global_route \
  -guide_file $out_dir/7_3_eco.guide \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/eco_congestion.rpt \
  -verbose

detailed_route \
  -output_drc $report_dir/eco_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

set violations [detailed_route_num_drvs]
utl::redirectFileBegin $report_dir/eco.txt
puts "ECO instances added, moved or resized: $changed"
puts "detailed route violations: $violations"
utl::redirectFileEnd
write_checkpoint 7_3_eco
stop_if {$violations > 0} "$violations violations after the ECO's detailed routing"
