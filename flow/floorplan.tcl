# ----------------------------------------------------------------------------
# floorplan.tcl
# L-shaped die, macros, rows, taps and pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_views
read_verilog $out_dir/1_synth.v
link_design kamacite_biu

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Size of the L
# ----------------------------------------------------------------------------

# Cell area at the start of placement: synthesis, plus the scan flops'
# growth, plus the tap cells, estimated per micron of row.
lassign [design_areas] cell_area macro_area
set scan_growth 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set scan_growth [expr {$scan_growth + [master_area [[ord::get_db] findMaster $twin]] - [master_area [$inst getMaster]]}]
    incr scan_flops
  }
}
set tap_area [master_area [[ord::get_db] findMaster $tap_cell]]

proc core_area_of {side} {
  global core_margin
  set half [expr {$side / 2.0}]
  return [expr {($side - 2 * $core_margin) ** 2 - $half ** 2}]
}

# Taps: the checkerboard every 2 x tap_distance plus two end caps a row segment
# (rows are cut twice more beside each of the four macro pairs).
proc tap_estimate {side} {
  global row_height tap_distance tap_area core_margin
  set row_length [expr {[core_area_of $side] / $row_height}]
  set segments   [expr {($side - 2 * $core_margin) / $row_height + 4 * 28.0 / $row_height}]
  return [expr {$tap_area * ($row_length / (2.0 * $tap_distance) + 2 * $segments)}]
}

# Side on a 0.54 um step, so that both the notch and the core corners land
# on the row and site grids
set step 0.54
set side [expr {$step * ceil(sqrt(($cell_area + $scan_growth + $macro_area) / $target_utilisation / 0.75) / $step)}]
set best_side $side
set best_error 1.0
for {set trial [expr {$side - 20 * $step}]} {$trial <= $side + 20 * $step} {set trial [expr {$trial + $step}]} {
  set used [expr {$cell_area + $scan_growth + [tap_estimate $trial] + $macro_area}]
  set error [expr {abs($used / [core_area_of $trial] - $target_utilisation)}]
  if {$error < $best_error} {
    set best_error $error
    set best_side $trial
  }
}
set side [expr {round($best_side / $step) * $step}]
set half [expr {$side / 2.0}]
set m    $core_margin

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2, side %.2f um" \
  $cell_area $scan_growth $scan_flops $macro_area $side]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The fabric mesh stop's notch takes the north-east quarter
set die_points [list \
  0     0 \
  $side 0 \
  $side $half \
  $half $half \
  $half $side \
  0     $side]
set core_points [list \
  $m                          $m \
  [expr {$side - $m}]         $m \
  [expr {$side - $m}]         [expr {$half - $m}] \
  [expr {$half - $m}]         [expr {$half - $m}] \
  [expr {$half - $m}]         [expr {$side - $m}] \
  $m                          [expr {$side - $m}]]

initialize_floorplan -site asap7sc7p5t -die_area $die_points -core_area $core_points
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros, taps and pins
# ----------------------------------------------------------------------------

source flow/macros.tcl

# The pin edges of the block face east and west only, so a row halo of 6 um
# across and 2 um along gives every macro its keep-outs.
set ::env(TAP_CELL_NAME)     $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo_pin
set ::env(MACRO_ROWS_HALO_Y) $macro_halo_other
source $platform_dir/openRoad/tapcell.tcl

source flow/pins.tcl

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

lassign [design_areas] placed_cell_area placed_macro_area
set core_area [core_area_of $side]
set start_utilisation [expr {($placed_cell_area + $scan_growth + $placed_macro_area) / $core_area}]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    incr taps
  }
}

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %12.2f" side_um $side]
puts $report [format "%-28s %12.2f" core_area_um2 $core_area]
puts $report [format "%-28s %12.2f" cell_area_synth_um2 $cell_area]
puts $report [format "%-28s %12.2f" scan_growth_um2 $scan_growth]
puts $report [format "%-28s %12d"   taps $taps]
puts $report [format "%-28s %12.2f" tap_area_um2 [expr {$taps * $tap_area}]]
puts $report [format "%-28s %12.2f" macro_area_um2 $placed_macro_area]
puts $report [format "%-28s %12.4f" start_utilisation $start_utilisation]
close $report
puts [format "Floorplan: start utilisation %.4f with %d taps" $start_utilisation $taps]

stop_if {abs($start_utilisation - $target_utilisation) > 0.005} \
  [format "start utilisation %.4f is off the target %.2f" $start_utilisation $target_utilisation]

write_checkpoint 2_floorplan
