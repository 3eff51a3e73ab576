# ----------------------------------------------------------------------------
# scan.tcl
# Scan flops in place of the eligible flops
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint 3_pdn
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFH has no Q, so every flop of a chain passes on the inverse of its state:
# stitch.tcl takes the inversion into account. Until then each scan input
# takes the flop's own output.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    dict incr kept $master
    continue
  }
  set name   [$inst getName]
  set clock  [[$inst findITerm CLK] getNet]
  set data   [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D]   connect $data
  [$scan_flop findITerm QN]  connect $output
  [$scan_flop findITerm SE]  connect $scan_enable
  [$scan_flop findITerm SI]  connect $output
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set per_domain [dict create core 0 fab 0]
set off_chain [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set domain [clock_domain $inst]
    stop_if {$domain ni {core fab}} "scan flop [$inst getName] has clock domain '$domain'"
    dict incr per_domain $domain
  } elseif {[string match DFFASRHQN* $master]} {
    dict incr off_chain reset_sync
  } elseif {[regexp {^DFF} $master]} {
    set name [$inst getName]
    if {[regexp {first_stage} $name]} {
      dict incr off_chain sync_first_stage
    } elseif {[regexp {_reset_sync\.|^(core|fab)_rst_sync\$} $name]} {
      dict incr off_chain reset_sync
    } elseif {[regexp $off_chain_pattern $name]} {
      dict incr off_chain occ
    } else {
      dict incr off_chain other
    }
  }
}

set core_flops [dict get $per_domain core]
set fab_flops  [dict get $per_domain fab]
set report [open $report_dir/scan.txt w]
puts $report [format "%-28s %8d" scan_flops $swapped]
puts $report [format "%-28s %8d" scan_flops_core $core_flops]
puts $report [format "%-28s %8d" scan_flops_fab $fab_flops]
puts $report [format "%-28s %8.3f" core_to_fab [expr {double($core_flops) / max(1, $fab_flops)}]]
dict for {reason count} $off_chain {
  puts $report [format "%-28s %8d" off_chain_$reason $count]
}
close $report
puts "Scan: $swapped flops swapped, core $core_flops, fab $fab_flops, off the chains $off_chain"

if {[dict exists $off_chain other]} {
  error "STOP: [dict get $off_chain other] flops are neither scan flops nor excluded"
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Synthesis drives each scan_out low through a buffer from a tie cell. That
# cone is removed here, before any timing graph exists, since a buffer left
# on a net of the port's name is shorted to the port in a written netlist.
# The ports stay unconnected until the chains are stitched.
set removed 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] > 1} {
      break
    }
    set next "NULL"
    if {[llength $drivers] == 1} {
      set driver [lindex $drivers 0]
      stop_if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} \
        "[$bterm getName] is driven by [$driver getName], not a tie-off"
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
    set net $next
  }
}
puts "Scan outputs: $removed tie-off cells removed"

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# An input that reaches anything but a flop's D pin gets a buffer of its own
# at the port, so the port sees one known load. The clocks take a strong
# buffer, which drives the long net to their OCC in place of the outside
# driver.
set clock_ports {core_clk fab_clk scan_clk}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set logic_loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]] || [[$iterm getMTerm] getName] ne "D"} {
      incr logic_loads
    }
  }
  if {$logic_loads == 0} {
    continue
  }
  set port [$bterm getName]
  set cell [expr {$port in $clock_ports ? "BUFx12f_ASAP7_75t_$clock_vt_tag" : "BUFx4f_ASAP7_75t_L"}]
  set name [regsub -all {[\\\[\]]} "${port}_port_buffer" "_"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set port_net [odb::dbNet_create $block ${name}_in]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lappend buffered $port
}
puts "Input buffers: [llength $buffered] on [lsort $buffered]"

# ----------------------------------------------------------------------------
# Clock path cells
# ----------------------------------------------------------------------------

# The RTL instantiates the OCC muxes and pulse gates in LVT. They take their
# SLVT twins here, like the clock port buffers above and the tree buffers.
set clock_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_occ_(core|fab)\.u_(pulse_gate\.u_icg|bypass_mux\.u_and_or|shift_mux\.u_and_or)$} [$inst getName]]} {
    continue
  }
  set twin [regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] _ASAP7_75t_$clock_vt_tag]
  set master [[ord::get_db] findMaster $twin]
  stop_if {$master eq "NULL"} "no cell $twin for [$inst getName]"
  $inst swapMaster $master
  lappend clock_cells [$inst getName]
}
stop_if {[llength $clock_cells] != 6} "found [llength $clock_cells] OCC clock cells, not 6"
puts "Clock path cells in $clock_vt_tag: [lsort $clock_cells]"

write_checkpoint 4_scan
