# Detailed routing

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
# ROUTE_ITERATIONS bounds the router's iterations (64 is its own default); a run that stops
# early leaves its violations in the database and in the report.
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas

# fill the rows
# A filler must match the implant of its neighbours, so each Vt has its own. The fillers carry
# no metal, so they go in after routing and the router does not carry them.
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
