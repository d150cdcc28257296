# Extraction of a routed database into a SPEF, in a session of its own

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)

# extract the routed wires
# The ECO reads this SPEF in its own session: after extract_parasitics, the detailed router in
# the same session saw millions of violations on the routed design (runs/routing.rst, sixth run),
# and on the platform's example design 5,841 violations and a connectivity error where a route
# without the extraction had 9.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
