# ----------------------------------------------------------------------------
# ir.tcl
# Static IR drop of the placed design
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint 5_place
read_constraints func
set_wire_model
estimate_parasitics -placement

# Every input toggles at 10% of its clock and each macro draws 2 mW, the
# sign-off's figure; the grid is fed from its M7 supply pins.
set_power_activity -input -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
  }
}
utl::redirectFileBegin $report_dir/power_place.txt
report_power
utl::redirectFileEnd

utl::redirectFileBegin $report_dir/ir_drop.txt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $report_dir/ir_$net.csv
}
utl::redirectFileEnd
