# ----------------------------------------------------------------------------
# macros.tcl
# Line-buffer macros as one block at the inside corner
# ----------------------------------------------------------------------------

# Pair k holds lane k of both buffers back to back: the read buffer in R0 with
# its pins to the west (core data path), the write buffer in MY with its pins
# to the east (fabric data path). Lane 0 is the southmost pair.

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lappend macro_insts $inst
  }
}
stop_if {[llength $macro_insts] != 8} "found [llength $macro_insts] $macro_name macros, expected 8"

set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Grid of the macro origins: M4 pins on their tracks, M5 straps on theirs
set grid_x 0.432
set grid_y 2.160
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set pair_pitch  [expr {$grid_y * ceil(($macro_height + $macro_gap) / $grid_y)}]
set pair_offset [expr {$grid_x * ceil(($macro_width + $macro_gap) / $grid_x)}]
set block_width  [expr {$pair_offset + $macro_width}]
set block_height [expr {3 * $pair_pitch + $macro_height}]

set block_east  [expr {$half - $fab_strip_fraction * $side}]
set block_west  [snap [expr {$block_east - $block_width}] $grid_x]
set block_south [snap [expr {$half - $block_height / 2.0}] $grid_y]
stop_if {$block_south < $core_margin + $macro_halo_other || \
         $block_south + $block_height > $side - $core_margin - $macro_halo_other} \
  "macro block of [format %.1f $block_height] um does not fit the west arm"

foreach inst $macro_insts {
  set name [$inst getName]
  if {![regexp {u_(read|write)_buffer\.u_lane(\d)\.} $name -> buffer lane]} {
    error "STOP: cannot tell buffer and lane of macro $name"
  }
  set y [expr {$block_south + $lane * $pair_pitch}]
  if {$buffer eq "read"} {
    set x $block_west
    set orient R0
  } else {
    set x [expr {$block_west + $pair_offset}]
    set orient MY
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-40s %s at (%.3f %.3f) to (%.3f %.3f)" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
