# Extraction of a routed database in a session of its own, for the ECO
# stage: extraction rewrites the router's patches in the database that it
# reads, and detailed routing then rejects them (DRT-1010), so the stage
# that goes on routing never extracts itself.
source flow/open.tcl
read_db $::env(EXTRACT_DB)
write_corner_parasitics $::env(EXTRACT_NAME)
