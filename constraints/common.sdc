# ----------------------------------------------------------------------------
# common.sdc
# Clocks, port environment and variation of every mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Times in ps, loads in fF
create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name fab_clk  -period 1250  [get_ports fab_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 35  [get_clocks fab_clk]
set_clock_uncertainty -hold  8   [get_clocks fab_clk]
set_clock_uncertainty -setup 250 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so its delays are widened by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset pin drives only the asynchronous set of the two release flops
# of its reset_sync. Their output reaches one register, the first of the two
# that re-time the assertion, and no other flop. The bound of d (300 ps)
# covers the path from the pin through the set to that register, and hold is
# not checked on it.
set_max_delay 300 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# ----------------------------------------------------------------------------
# scan_en into the PLL clocks
# ----------------------------------------------------------------------------

set occ_scan_en_first_stages [get_cells {
  u_occ_core.u_scan_en_sync.first_stage*
  u_occ_fab.u_scan_en_sync.first_stage*
}]

# scan_en is registered on scan_clk and enters each PLL clock through the
# OCC's sync_2ff. The path into the first stage is bounded to d, and hold is
# not checked.
set_max_delay 300 -ignore_clock_latency -from [get_clocks scan_clk] -to $occ_scan_en_first_stages
set_false_path -hold -from [get_clocks scan_clk] -to $occ_scan_en_first_stages
