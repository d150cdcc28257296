# Hold repair on the finished route, on the extraction of that route, and the route of its buffers
#
# The ECO stage (flow/eco.tcl) repairs on the extraction of the route stage's wires. Where its
# repair_design splits a routed net with a buffer, the driver's part keeps the whole net's
# extracted wire in timing until the next extraction, so a path through it reads too slow there:
# on the twenty-second run the write-data inputs of the vertex SRAMs read +48.3 ps of hold at the
# fast corner on the route stage's extraction, and -13.2 ps on the extraction of the ECO stage's
# own route, after the threshold-voltage swaps (runs/back_end.rst). This stage reads the ECO
# database's own extraction, repairs hold with the test inputs free, as the ECO stage does, without
# giving up setup, legalises the new buffers alone and routes their nets. A hold buffer stands at
# the load that it delays, so the net that it splits keeps nearly all of its extracted wire.

set eco_wires 1
source $::env(FLOW_DIR)/eco_common.tcl

report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [cell_state]
global_route -start_incremental

free_test_inputs
source $::env(FLOW_DIR)/reset_hold.tcl
repair_timing -hold -hold_margin 5
hold_test_inputs

legalise_changed $before
route_changed $before $::env(REPORT_DIR)/eco_hold_drc.rpt $::env(OUTPUT)
