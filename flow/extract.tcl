source flow/common.tcl

read_db $build_dir/$::env(EXTRACT_INPUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(EXTRACT_OUTPUT)
