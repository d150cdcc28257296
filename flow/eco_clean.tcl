# A router session of its own over the hold ECO stage's finished route
#
# When the router stops with DRT-1231 (a pin with no access point), route_to_end in
# flow/eco_common.tcl takes up the nets of the named cell and starts it again in the same
# session. On the twenty-fourth run the hold ECO stage's router stopped so in its third pass;
# the next attempt counted the violations left before the stop, and after two more passes every
# later pass took no time and left 124 violations in place, shorts and spacing of nets that the
# stage and the retry had taken up among them (runs/back_end.rst). This stage reads the written
# database in a new session, in which the router's incremental pass counts every violation of
# the route afresh, routes on over them in the ECO stages' passes, and fills the rows again. It
# changes no cell, so no timing is read here; the threshold-voltage stage after it extracts the
# result.

set eco_wires 0
source $::env(FLOW_DIR)/eco_common.tcl

remove_fillers
global_route -start_incremental
global_route -end_incremental
route_to_end $::env(ECO_ROUTE_STEPS) $::env(REPORT_DIR)/eco_clean_drc.rpt
check_antennas
fill_and_write $::env(OUTPUT)
