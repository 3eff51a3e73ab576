# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid from the M1 rails to the M7 supply pins
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint 2_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# M7 straps are the block's supply pins; M8 and M9 belong to the top's grid.
# The M6 to M7 vias get a cut pitch of 0.34 um by 0.08 um, since pdngen's
# default array puts the V6 cuts closer than the deck's spacing allows.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.800 -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supplies are M4 bars across their width; the M5 straps that
# cross them take them down.
define_pdn_grid -name macros -macro -cells $macro_name -voltage_domains CORE \
  -orient {R0 MY} -halo [list $macro_halo_other $macro_halo_other $macro_halo_other $macro_halo_other]
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
stop_if {$unconnected > 0} "$unconnected supply pins are not on a supply net"

write_checkpoint 3_pdn
