# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed kitale_tile database
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
source flow/common/platform.tcl

read_db $::env(TILE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TILE_EXTRACT_SPEF)
