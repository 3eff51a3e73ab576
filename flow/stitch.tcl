# ----------------------------------------------------------------------------
# stitch.tcl
# Sixteen scan chains in placement order
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement. Chains 0 and 15 start behind
# the control bits of the core and fabric OCCs, which the RTL already
# shifts from scan_in[0] and scan_in[15].

set dbu         [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16
set band_height 10.8

# ----------------------------------------------------------------------------
# Scan flops by domain, in serpentine order
# ----------------------------------------------------------------------------

set flops [dict create core {} fab {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_domain $inst]
    stop_if {$domain ni {core fab}} "scan flop [$inst getName] has clock domain '$domain'"
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    dict lappend flops $domain [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
}
foreach domain {core fab} {
  set entries [lsort -integer -index 1 [dict get $flops $domain]]
  set entries [lsort -integer -index 0 $entries]
  dict set flops $domain [lmap entry $entries {lindex $entry 2}]
}

# ----------------------------------------------------------------------------
# Chain split
# ----------------------------------------------------------------------------

# Chains 0 and 15 also carry two OCC control bits each
set core_bits [expr {[llength [dict get $flops core]] + 2}]
set fab_bits  [expr {[llength [dict get $flops fab]] + 2}]
set best_spread 1e9
for {set core_chains 1} {$core_chains < $chain_count} {incr core_chains} {
  set fab_chains [expr {$chain_count - $core_chains}]
  set lengths [list \
    [expr {ceil(double($core_bits) / $core_chains)}] [expr {floor(double($core_bits) / $core_chains)}] \
    [expr {ceil(double($fab_bits) / $fab_chains)}]   [expr {floor(double($fab_bits) / $fab_chains)}]]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] / [tcl::mathfunc::min {*}$lengths]}]
  if {$spread < $best_spread} {
    set best_spread $spread
    set best_core_chains $core_chains
  }
}
set core_chains $best_core_chains
set fab_chains  [expr {$chain_count - $core_chains}]

proc split_runs {insts chains lead_chain} {
  set total [expr {[llength $insts] + 2}]
  set runs {}
  set start 0
  for {set k 0} {$k < $chains} {incr k} {
    set length [expr {($total * ($k + 1)) / $chains - ($total * $k) / $chains}]
    if {$k == $lead_chain} {
      incr length -2
    }
    lappend runs [lrange $insts $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $runs
}

set chains {}
foreach run [split_runs [dict get $flops core] $core_chains 0] {
  lappend chains [list core $run]
}
foreach run [split_runs [dict get $flops fab] $fab_chains [expr {$fab_chains - 1}]] {
  lappend chains [list fab $run]
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  stop_if {$bterm eq "NULL"} "no port $name"
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [regsub -all {[\\\[\]]} "${name}_net" "_"]]
    $bterm connect $net
  }
  return $net
}

# A scan output is tied low until stitched, so it gets a net of its own and
# a tie cell left without loads goes
proc free_output_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  set net [odb::dbNet_create $block [regsub -all {[\\\[\]]} "${name}_net" "_"]]
  $bterm connect $net
  return $net
}

# The OCCs' last control bits are named after ctl_so, or after ctl[1] where
# synthesis kept that name
proc occ_tail_net {occ} {
  global block
  foreach inst [$block getInsts] {
    if {[regexp "^(${occ}_ctl_so|u_${occ}\\.ctl\\\\?\\\[1)" [$inst getName]]} {
      return [[$inst findITerm QN] getNet]
    }
  }
  error "STOP: no last control bit of $occ"
}

# A chain that starts at its scan input takes it through a buffer at the
# port, like every other input that reaches logic
proc buffered_scan_in {name} {
  global block
  set bterm [$block findBTerm $name]
  set port_net [port_net $name]
  set base [regsub -all {[\\\[\]]} $name "_"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${base}_port_buffer]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x    [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${base}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  return $net
}

set occ_tail [dict create 0 occ_core 15 occ_fab]
set chain_lengths {}
set chain_report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain members
  if {[dict exists $occ_tail $index]} {
    set net [occ_tail_net [dict get $occ_tail $index]]
    set occ_bits 2
  } else {
    set net [buffered_scan_in "scan_in\[$index\]"]
    set occ_bits 0
  }

  # Each SDFH, and the OCC's last control bit, passes on its inverted state,
  # so a flop holds its scan-in value inverted as often as the flops ahead of
  # it. The chain ends in an inverter where its count is odd and in a buffer
  # otherwise, so scan_out follows scan_in.
  set inversions [expr {$occ_bits ? 1 : 0}]
  foreach inst $members {
    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $net
    puts $chain_report [format "%2d %-4s %d %s" $index $domain [expr {$inversions % 2}] [$inst getName]]
    set net [[$inst findITerm QN] getNet]
    incr inversions
  }
  set out_net  [free_output_net "scan_out\[$index\]"]
  set end_cell [expr {$inversions % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  set end_inst [odb::dbInst_create $block [[ord::get_db] findMaster $end_cell] "scan_out_driver_$index"]
  lassign [[lindex $members end] getLocation] x y
  $end_inst setLocation $x $y
  $end_inst setPlacementStatus PLACED
  [$end_inst findITerm A] connect $net
  [$end_inst findITerm Y] connect $out_net

  set chain_length [expr {[llength $members] + $occ_bits}]
  lappend chain_lengths $chain_length
  puts "Scan chain $index: $domain, $chain_length bits, $inversions inversions"
  incr index
}
close $chain_report
global_connect

set report [open $report_dir/scan_chains_summary.txt w]
puts $report [format "%-28s %8d" chains $chain_count]
puts $report [format "%-28s %8d" chains_core $core_chains]
puts $report [format "%-28s %8d" chains_fab $fab_chains]
puts $report [format "%-28s %8d" chain_length_min [tcl::mathfunc::min {*}$chain_lengths]]
puts $report [format "%-28s %8d" chain_length_max [tcl::mathfunc::max {*}$chain_lengths]]
close $report

# The split is the best that the domains' flop counts allow; a spread over
# 10% is reported here and failed by check_floorplan.py
set spread [expr {double([tcl::mathfunc::max {*}$chain_lengths]) / [tcl::mathfunc::min {*}$chain_lengths] - 1}]
if {$spread > 0.10} {
  utl::warn FLW 1 [format "scan chain lengths spread %.1f%%, over 10%%" [expr {100 * $spread}]]
}
