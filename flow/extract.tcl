# Parasitics of a routed checkpoint

source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
read_checkpoint $stage.odb

# Extract with the kit's rules
# The database is not written again here, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/$stage.spef
puts "extract: wrote $::env(RESULT_DIR)/$stage.spef"
