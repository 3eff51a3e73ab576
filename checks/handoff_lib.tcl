# ----------------------------------------------------------------------------
# handoff_lib.tcl
# Port timing of the flat block or of its timing model
# ----------------------------------------------------------------------------

source checks/handoff_views.tcl

set flat [expr {$::env(VIEW) eq "flat"}]

# The flat block, or the model alone under a top of the same ports
if {$flat} {
  read_flat $::env(CORNER) $::env(NETLIST)
} else {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design kamacite_biu_top
}
marked SDC {
  read_sdc $::env(SDC)
}

# ----------------------------------------------------------------------------
# Port budgets of zero against each port's own clock
# ----------------------------------------------------------------------------

set ports {}
set input [open $::env(PORTS)]
while {[gets $input line] >= 0} {
  lassign [split $line \t] port direction clock
  lappend ports [list $port $direction $clock]
}
close $input

marked DELAYS {
  foreach entry $ports {
    lassign $entry port direction clock
    if {$direction eq "input"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
}

proc worst_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30 -slack_min -1e30] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

proc measure {output state} {
  global ports
  foreach entry $ports {
    lassign $entry port direction clock
    foreach {delay check} {max setup min hold} {
      puts $output [join [list port $state $port $check [worst_slack $port $direction $delay]] \t]
    }
  }
}

# OpenSTA keeps the reduced parasitics of a net whose load changes after the
# SPEF is read, so the SPEF is read after every change of the output loads
if {$flat} {
  read_spef $::env(SPEF)
}
set output [open $::env(RESULTS) w]
measure $output plain

# ----------------------------------------------------------------------------
# Clock insertion of the flat block
# ----------------------------------------------------------------------------

if {$flat} {
  marked LATENCY {
    report_clock_latency -digits 4
  }

  # The register files' clock pins, which the latency report leaves out
  marked MACROS {
    foreach cell [get_cells -filter "ref_name == $macro_name" *] {
      foreach name {rclk wclk} {
        set pin [get_pins [get_full_name $cell]/$name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
          error "[get_full_name $pin] has [llength $clocks] clocks"
        }
        puts [join [list macro [get_name [lindex $clocks 0]] [get_full_name $pin] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Loaded and derated port timing
# ----------------------------------------------------------------------------

marked LOADS {
  foreach entry $ports {
    lassign $entry port direction clock
    if {$direction eq "output"} {
      set_load $::env(LOAD) [get_ports $port]
    }
  }
}
if {$flat} {
  read_spef $::env(SPEF)
}
measure $output loaded

marked DERATE {
  source $::env(DERATES)
}
measure $output derated

close $output
puts "RESULTS-WRITTEN"
