# ----------------------------------------------------------------------------
# corners.tcl
# Slow, typical and fast views of the later stages
# ----------------------------------------------------------------------------

source flow/common.tcl

# The typical and fast views mirror slow_libs file by file. The register file
# has only its typical view, so it is read into every corner and derated by
# the SDC.
proc corner_lib {slow corner} {
  set process [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]
  set lib [string map [list _SS_ $process] $slow]
  stop_if {![file exists $lib]} "no $corner view for $slow"
  return $lib
}

proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lef slow_libs clock_libs macro_lib platform_dir
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach corner $corners {
    foreach lib [concat $slow_libs $clock_libs] {
      read_liberty -corner $corner [corner_lib $lib $corner]
    }
    read_liberty -corner $corner $macro_lib
  }
}

proc read_corner_checkpoint {name corners} {
  global out_dir
  read_corner_views $corners
  read_db $out_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Tree sinks
# ----------------------------------------------------------------------------

# Flop clock pins and register-file clock pins of one domain, as
# {instance/pin ...}; the OCCs' own flops on the raw clock are no sinks.
proc domain_sinks {domain} {
  global macro_name
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      if {[clock_domain $inst] eq $domain} {
        lappend sinks [$inst getName]/CLK
      }
    } elseif {$master eq $macro_name} {
      foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        stop_if {$net eq "NULL"} "[$inst getName]/$pin is not connected"
        if {[trace_clock $net] eq $domain} {
          lappend sinks [$inst getName]/$pin
        }
      }
    }
  }
  return $sinks
}
