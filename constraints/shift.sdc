# ----------------------------------------------------------------------------
# shift.sdc
# Shift mode with both domains on scan_clk
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode is high for the whole test
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free in this mode so that its fan-out is timed, which leaves
# each OCC's shift-mux select live. Its select pins are held at 1 instead, so
# that scan_clk alone reaches the domains, as in every shift cycle.
set_case_analysis 1 [get_pins {
  u_occ_core.u_shift_mux.u_and_or/A2
  u_occ_core.u_shift_mux.u_select_inverter/A
  u_occ_fab.u_shift_mux.u_and_or/A2
  u_occ_fab.u_shift_mux.u_select_inverter/A
}]

# ----------------------------------------------------------------------------
# Every port at scan rate, scan_clk
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set scan_clock   [at_mean_arrival scan_clk]
set test_inputs  [get_ports -filter "direction == input" {
  scan_en scan_in*
  fab_arb_* fab_snp_* fab_rsp_in_* fab_din_*
  core_req_* core_prb_* core_prs_* core_wd_*
}]
set test_outputs [all_outputs]

set_input_delay  {*}$scan_clock -max 5000 $test_inputs
set_input_delay  {*}$scan_clock -min 0    $test_inputs
set_output_delay {*}$scan_clock -max 5000 $test_outputs
set_output_delay {*}$scan_clock -min 0    $test_outputs

# ----------------------------------------------------------------------------
# OCC control bits into the pulse counters
# ----------------------------------------------------------------------------

set pulse_counters [get_cells {u_occ_core.pulse_count* u_occ_fab.pulse_count*}]

# The control bits shift on scan_clk here. The counter loads them only after
# the synchronised fall of scan_en, when they have stopped, so the path is
# bounded to d and hold is not checked.
set_max_delay 300 -ignore_clock_latency -from [get_clocks scan_clk] -to $pulse_counters
set_false_path -hold -from [get_clocks scan_clk] -to $pulse_counters
