# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast views for the clock tree stage
# ----------------------------------------------------------------------------

source flow/common.tcl

# The fast views mirror slow_libs file by file. The register file has only its
# typical view, so it is read into both corners and derated by the SDC.
proc fast_lib {slow} {
  set fast [string map {_SS_ _FF_} $slow]
  stop_if {$fast eq $slow || ![file exists $fast]} "no fast view for $slow"
  return $fast
}

proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lef slow_libs macro_lib platform_dir
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach corner $corners {
    foreach lib $slow_libs {
      read_liberty -corner $corner [expr {$corner eq "slow" ? $lib : [fast_lib $lib]}]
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
