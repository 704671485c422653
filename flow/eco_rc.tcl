# Parasitics of the routed database for the eco stage, in a session of its
# own, since extraction drops the router's patches from the database

source flow/lib/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/route.tcl
source flow/lib/extract.tcl
source flow/$::env(BLOCK)/route.tcl

read_db $::env(ECO_DB)
extract_rc $::env(ECO_SPEF)
