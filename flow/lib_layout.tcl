# Extracted parasitics reach the timer only through a SPEF, so the extraction is written and read back.
proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
