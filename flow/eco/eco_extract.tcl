# Extraction of a routed database, in a session of its own
# OpenRCX orders every wire of the block that it extracts. A database written
# after that carries the ordered encoding, whose DEF and GDS lost M2 shapes
# that the database still held (sign-off's gds/wires), so the ECO round never
# extracts in its own session.
read_db $::env(ECO_EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
