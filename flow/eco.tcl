# ----------------------------------------------------------------------------
# eco.tcl
# Slew, load, setup and hold repair on the routed database
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corners {slow fast}
read_corner_checkpoint 7_route $corners
set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_route_layer 0.25

# The global router follows every change from here, so that only the nets
# that the repair touches get new guides
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Place and cell of each instance, and the pins of each signal net
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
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

# Setup, then hold, on the extracted parasitics, which new nets lack.
# route-7 met setup by 3.3 ps after detailed routing and missed it by
# 19.1 ps after an ECO that repaired hold only, so setup is repaired here
# with a margin for the nets that are routed again. Buffer removal is left
# out, since merging the two nets' incremental global routes stopped
# route-16's ECO with GRT-0703.
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
utl::redirectFileBegin $report_dir/eco_setup_before.txt
report_worst_slack -max -digits 3
report_tns -digits 3
utl::redirectFileEnd
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Only new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name] &&
      [dict get $place_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $place_before $name] || [dict get $place_before $name] ne $now} {
    incr changed
    lappend changed_insts $inst
  }
}
puts "ECO: $changed instances added, moved or resized"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed, or that reach a changed instance, lose their
# wires and are routed again; every other wire stays.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental

utl::redirectFileBegin $report_dir/eco_repair.txt
puts "ECO instances added, moved or resized: $changed"
puts "ECO nets routed again: [dict size $touched]"
utl::redirectFileEnd
write_checkpoint 7_3_eco_repaired
