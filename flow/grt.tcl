# Global routing and repair

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# route globally
# Without -allow_congestion the router stops on any overflow that it cannot resolve.
# M2 carries the cell pins and M3 the supply stacks. With the settings' adjustment on every layer,
# global routing filled M2 to 54% and M3 to 43% of what it offered and left M5 to M7 at 13, 17
# and 3%, while most of the detailed router's violations lay on M2 and M3 (runs/routing.rst).
# M2 and M3 now keep more in reserve and M5 to M7 less, so that long wires climb.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M5-M7 0.20
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# repair timing on the routes, with the test inputs free
# Sign-off judges the slew of the scan_en and scan_mode nets in both modes, so repair_design
# sees them free too; their own paths are left out, since they are constant in both sign-off
# modes and would otherwise be buffered against the other clock's input delay.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
source $::env(FLOW_DIR)/reset_hold.tcl
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repaired.rpt

# check antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing and no diode is needed.
check_antennas

check_placement -verbose
global_connect

# report both corners in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay min_max -format end
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_db $::env(OUTPUT)
