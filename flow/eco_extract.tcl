# ----------------------------------------------------------------------------
# eco_extract.tcl
# Parasitics of the detailed routes for the ECO
# ----------------------------------------------------------------------------

source flow/common.tcl

read_checkpoint 7_route

# Extraction drops the router's patches from the database in memory, so
# this session writes the parasitics only
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/7_route.spef
