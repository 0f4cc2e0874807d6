source flow/common/openroad.tcl
source flow/slice/config.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/final.odb

# The top routes over the partition on M7 only, so every layer that the
# partition uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
