# Parasitics of the routed ibq for the ECO stage, or of the ECO's database
# for the final stage (EXTRACT_STAGE=eco)
#
# The extractor orders every net's wire in the database it works on. The
# detailed router, run later in the same session on that database, found
# 10,643 nets broken and counted 1.49 million violations in its first round,
# so the ECO stage reads this file and never extracts itself.

source [file dirname [info script]]/platform.tcl
set build_dir $::env(BUILD_DIR)

set stage route
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
