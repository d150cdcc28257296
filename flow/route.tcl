# Detailed routing

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)

# fill the rows ahead of detailed routing
# A filler must match the implant of its neighbours, so each Vt has its own. The decap cells
# carry M1 shapes, which the router must see.
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# route
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas

write_db $::env(OUTPUT)
