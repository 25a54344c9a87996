# Kootenay-SRS extraction of an ECO database, in a session of its own
#
# OpenRCX reorders the wires of every net it extracts, and the detailed router
# then reads the reordered wires as broken: on the fourth pass's ECO database
# it counted 1.09 million violations a third of the way into its first
# iteration, against 295 on the same routing unextracted. So the ECO session
# never extracts its own database. It writes it, and this session extracts
# the copy on disk into ECO_SPEF.

read_db $::env(ECO_DB)
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
