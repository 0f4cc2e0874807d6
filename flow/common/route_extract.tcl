source flow/common/openroad.tcl
set build_dir $::env(BUILD_DIR)

# Extraction drops the router's patches from the database, so it runs in a
# session of its own and the database is not written.
read_db $build_dir/9_detail_route.odb
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_detail_route.spef
