# Parasitics of a routed database, in a session of its own
#
# OpenRCX orders the wires of the database it extracts: a path that the
# router ended in a short segment with its own extension, such as
# ( 200640 * ) on one path and ( 200637 * 0 ) on the next, becomes one path
# ( 200640 * ) ( 200637 * 0 ). odb still draws the first segment's end
# extension, KLayout's DEF reader does not, and a database written after
# extraction so streamed a GDS that lacked 13 of its wire ends (sign-off's
# gds/wires item on r6). Sessions that write their database therefore
# take their parasitics from this script.
#
# Environment: EXTRACT_DB (database), EXTRACT_SPEF (SPEF to write).
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
