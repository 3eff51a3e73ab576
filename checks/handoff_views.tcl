# ----------------------------------------------------------------------------
# handoff_views.tcl
# Kit Liberty, netlist and parasitics in a plain OpenSTA session
# ----------------------------------------------------------------------------

source flow/settings.tcl

# The kit's "timing group from output port" lines, as the flow suppresses
# them through the platform's own file, which OpenSTA cannot source
suppress_msg 1212

proc read_corner_libs {corner} {
  global slow_libs clock_libs macro_lib
  set process [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  foreach slow [concat $slow_libs $clock_libs] {
    set lib [string map [list _SS_ $process] $slow]
    if {![file exists $lib]} {
      error "no $corner view for $slow"
    }
    read_liberty $lib
  }
  read_liberty $macro_lib
}

proc read_flat {corner netlist} {
  read_corner_libs $corner
  read_verilog $netlist
  link_design kamacite_biu
}

# Every message of a step is printed between two markers, so that the
# caller can hold a warning against that step alone
proc marked {name script} {
  puts "$name-BEGIN"
  set failed [catch {uplevel 1 $script} message]
  if {$failed} {
    puts "Error: $message"
  }
  puts "$name-END"
}
