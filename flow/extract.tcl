# Parasitics of the routed layout
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(EXTRACT_STAGE)] ? $::env(EXTRACT_STAGE) : "8_route"}]
read_db $out/$stage.odb

# Extraction drops the router's patches, so this session writes no database.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
