# Extraction of a routed database into SPEF, in a session of its own.
# extract_parasitics re-encodes the wires it reads, and the new encoding does
# not keep their geometry (OpenROAD issue 11471: a clean route read 599 rule
# violations after it). A database that is written again, or routed on, is
# therefore never extracted in the same session.
read_db $::env(ODB_IN)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
