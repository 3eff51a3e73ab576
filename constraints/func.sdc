# ----------------------------------------------------------------------------
# func.sdc
# Functional mode on the raw PLL clocks
# ----------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir common.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# With test_mode low each OCC passes its raw PLL clock, and with scan_en low
# the shift mux and the scan inputs are deselected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir at_speed.sdc]
