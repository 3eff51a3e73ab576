# ----------------------------------------------------------------------------
# common.tcl
# Views, checkpoints and stops shared by the OpenROAD stages
# ----------------------------------------------------------------------------

source flow/settings.tcl

set out_dir    $::env(FLOW_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

proc read_views {} {
  global tech_lef cell_lefs macro_lef slow_libs clock_libs macro_lib platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lib [concat $slow_libs $clock_libs] {
    read_liberty $lib
  }
  read_liberty $macro_lib
}

proc read_checkpoint {name} {
  global out_dir
  read_views
  read_db $out_dir/$name.odb
}

proc write_checkpoint {name} {
  global out_dir
  write_db $out_dir/$name.odb
}

# Stage stops: a failed check ends the stage with an error
proc stop_if {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    error "STOP: $message"
  }
}

# ----------------------------------------------------------------------------
# Scan eligibility
# ----------------------------------------------------------------------------

# OCC flops (their control bits shift already), reset synchronisers and the
# first stages of synchronisers stay off the chains. A flop is named after
# the net it drives, so the OCCs' last control bits and the last stage of
# each reset synchroniser go by their ports' nets.
set off_chain_pattern {^(u_occ_\w+\.|occ_\w+_ctl_so|(core|fab)_rst_sync\$)|_reset_sync\.|first_stage}

proc scan_twin {inst} {
  global off_chain_pattern
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return ""
  }
  if {[regexp $off_chain_pattern [$inst getName]]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Standard-cell and macro area, in um2
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $macros]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Domain of a clocked instance: its clock net is followed back through
# buffers, inverters and clock gates to an OCC, a port or scan_clk.
set clock_domain_of_net [dict create]

proc clock_domain {inst} {
  global clock_domain_of_net
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set clock_net [[$iterm getNet] getName]
  if {![dict exists $clock_domain_of_net $clock_net]} {
    dict set clock_domain_of_net $clock_net [trace_clock [$iterm getNet]]
  }
  return [dict get $clock_domain_of_net $clock_net]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if {[string match u_occ_core.u_shift_mux* $name]} {
      return core
    }
    if {[string match u_occ_fab.u_shift_mux* $name]} {
      return fab
    }
    set input ""
    foreach pin {CLK A} {
      set candidate [$driver_inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      return "cell:$name"
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A constraint that matches nothing only warns in OpenSTA, so the SDC is read
# with its messages captured and any warning stops the stage.
proc read_constraints {mode} {
  set sdc $::env(SDC_DIR)/$mode.sdc
  stop_if {![file exists $sdc]} "no constraints $sdc"
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[?(WARNING|Warning|ERROR|Error).*$} $messages line]} {
    error "STOP: $sdc: $line"
  }
}

# The platform's clock wire estimate of 51 ohm/um is for thin layers; the
# tree will run on M5 at 19 ohm/um
proc set_wire_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
# stop the stage; the other findings of check_setup are reported.
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [utl::teeStringEnd]
  if {[string trim $messages] ne ""} {
    error "STOP: check_setup: [lindex [split [string trim $messages] \n] 0]"
  }
  utl::redirectFileBegin $report
  check_setup -verbose
  utl::redirectFileEnd
}

# ----------------------------------------------------------------------------
# Test-signal fanout
# ----------------------------------------------------------------------------

# Nets of the scan-enable and test-mode trees, from their ports through
# buffers and inverters
proc test_tree_nets {} {
  set block [ord::get_db_block]
  set frontier {}
  foreach port {scan_en test_mode} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  set nets [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier $output
        }
      }
    }
  }
  return [dict keys $nets]
}

# A BUFx24 of the scan-enable tree drove 87 SE pins over 75 um in route-3,
# and extraction gave 381 ps of slew where the placement estimate gave
# 154 ps. Fanout is therefore held to a limit on these trees only. Other
# nets of that fanout are left as they are, since buffering all of them
# cost setup on the functional paths. The case values of scan_en and
# test_mode must be lifted by the caller.
proc repair_test_fanout {limit} {
  set block [ord::get_db_block]
  set test_nets [dict create]
  foreach net [test_tree_nets] {
    dict set test_nets $net 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > $limit + 1 && ![dict exists $test_nets $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  set_max_fanout $limit [current_design]
  repair_design
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "Test-signal fanout: [dict size $test_nets] tree nets, [llength $held] other nets held"
}
