# ----------------------------------------------------------------------------
# occ_sdf.tcl
# Delays of a routed database at one corner
# ----------------------------------------------------------------------------

source flow/corners.tcl

set corner $::env(CORNER)
stop_if {$corner ni {slow typical fast}} "unknown corner $corner"
read_corner_views [list $corner]
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# The port environment of the constraints, without their clocks and
# derates, so that each arc gets its own delay at this corner
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

write_sdf -corner $corner -divider / -digits 4 -no_timestamp $::env(CHECK_SDF)
