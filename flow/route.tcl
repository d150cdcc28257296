# Detailed routing

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)

# route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -drc_report_iter_step 5 -verbose 1
check_antennas

write_db $::env(OUTPUT)
