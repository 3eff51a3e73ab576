# ----------------------------------------------------------------------------
# check.tcl
# Coverage of one mode's constraints on a netlist
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [file normalize [info script]]]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

if {[catch {
  set mode    $::env(MODE)
  set netlist $::env(NETLIST)
  source flow/settings.tcl
  foreach lib [concat $slow_libs [list $macro_lib]] {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design kamacite_biu
} message]} {
  puts "FAIL cannot read the views or the netlist: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints, path exceptions held back
# ----------------------------------------------------------------------------

set held {}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command real_$command
  proc $command {args} [string map [list COMMAND $command] {
    set site unknown
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict exists $frame file] && [file extension [dict get $frame file]] eq ".sdc"} {
        set site "[file tail [dict get $frame file]]:[dict get $frame line]"
        break
      }
    }
    lappend ::held [list COMMAND $site $args]
  }]
}

# A name that matches nothing is only a warning to the timer
sta::redirect_string_begin
set read_error [catch { source $constraints_dir/$mode.sdc } message]
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
if {$read_error} {
  puts "FAIL cannot read $mode.sdc: $message"
  exit 1
}
foreach line [split $read_log \n] {
  if {[regexp {not found|ignored|unknown} $line]} {
    fail "$mode.sdc: $line"
  }
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# Delay limits cut no path and time some that had no clock, so they go first
set bounded_inputs {}
foreach entry $held {
  lassign $entry command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    real_$command {*}$arguments
  }
  set from [lsearch -exact $arguments -from]
  if {$command eq "set_max_delay" && $from >= 0} {
    foreach object [lindex $arguments $from+1] {
      if {![catch { get_full_name $object } name] && [get_ports -quiet $name] ne ""} {
        lappend bounded_inputs $name
      }
    }
  }
}

foreach entry $held {
  lassign $entry command site arguments
  set filter {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-from -to -through}} {
      lappend filter $word [lindex $arguments [incr at]]
    }
  }
  set ends [sta::find_timing_paths -path_delay min_max {*}$filter -group_path_count 1000000 -endpoint_path_count 1]
  set pins [lsort -unique [lmap end $ends { get_full_name [$end pin] }]]
  if {[llength $pins]} {
    puts [format "PASS %-16s %-20s covers %d endpoints" $command $site [llength $pins]]
  } else {
    fail "$command at $site matches no path"
  }
}

foreach entry $held {
  lassign $entry command site arguments
  if {$command ni {set_max_delay set_min_delay}} {
    real_$command {*}$arguments
  }
}

# ----------------------------------------------------------------------------
# Unconstrained points
# ----------------------------------------------------------------------------

foreach {what flags} {
  inputs    {1 0 0 0 0 0 0}
  outputs   {0 1 0 0 0 0 0}
  clocks    {0 0 0 1 0 0 0}
  endpoints {0 0 0 0 1 0 0}
  loops     {0 0 0 0 0 1 0}
  generated {0 0 0 0 0 0 1}
} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    set names [lrange $finding 1 end]
    # Asynchronous inputs have a set_max_delay in place of an input delay
    if {$what eq "inputs"} {
      set names [lmap name $names { if {$name in $bounded_inputs} continue; set name }]
    }
    if {[llength $names]} {
      fail "[lindex $finding 0] [lrange $names 0 9]"
    }
  }
}

# ----------------------------------------------------------------------------
# Paths between clocks
# ----------------------------------------------------------------------------

foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from eq $to} {
      continue
    }
    set bounded 0
    set timed {}
    foreach end [sta::find_timing_paths -path_delay max -from $from -to $to -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        incr bounded
      } else {
        lappend timed [get_full_name [$end pin]]
      }
    }
    set pair "[get_name $from] to [get_name $to]"
    if {[llength $timed]} {
      fail "$pair: [llength $timed] endpoints are timed between the clocks with no bound: [lrange $timed 0 4]"
    } else {
      puts "PASS $pair: $bounded endpoints, all bounded"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FAIL $mode: $failures findings"
  exit 1
}
puts "PASS $mode"
exit 0
