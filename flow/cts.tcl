# Timing repair after the clock trees

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl

# read the constraints against the built trees
# at_mean_arrival then counts port delays from each clock's mean arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# repair setup in functional mode
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# repair hold with the test inputs free
# Scan shift paths then get hold repair too. Setup is repaired with them held, since scan_en
# reaches every flip-flop and has the shift period to settle.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
# Leave out the paths of scan_en and scan_mode themselves, which are constant in both sign-off
# modes, so that repair does not buffer them against the other clock's input delay.
set_false_path -from [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report both corners in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -scenes $corner -path_delay min_max -format end
}
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_clock_skew
report_design_area

write_db $::env(OUTPUT)
