# Extracts the routed database's parasitics with the kit's rules and writes them as a SPEF, in a session
# of its own: the extractor rewrites every wire of the database that it reads, and a detailed route of
# such a database then read the rewritten wires as 1.09 million violations (runs 12 and 13), so the
# session that routes again only reads the SPEF.
set flow_root [file dirname [info script]]
source $flow_root/settings.tcl
source $flow_root/lib.tcl
set_thread_count [threads]

if {![info exists ::env(EXTRACT_DB)] || ![info exists ::env(EXTRACT_SPEF)]} {
    stop "EXTRACT_DB and EXTRACT_SPEF name the database and the SPEF"
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
