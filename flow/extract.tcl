# Extracts the routed database's parasitics with the kit's rules and writes them as a SPEF, in a session
# of its own: the extractor rewrites every wire of the database that it reads, and a detailed route of
# such a database then read the rewritten wires as 1.09 million violations (runs 12 and 13), so the
# session that routes again only reads the SPEF.
set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set_thread_count [threads]

foreach name {EXTRACT_DB EXTRACT_SPEF EXTRACT_SLOW_SPEF EXTRACT_FAST_SPEF} {
    if {![info exists ::env($name)]} {
        stop "EXTRACT_DB names the database, EXTRACT_SPEF, EXTRACT_SLOW_SPEF and EXTRACT_FAST_SPEF the SPEFs"
    }
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_corner_spefs $::env(EXTRACT_SPEF) $::env(EXTRACT_SLOW_SPEF) $::env(EXTRACT_FAST_SPEF)
