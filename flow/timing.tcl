# Routed timing at one corner

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1

# extract the routed wires
# The M8 and M9 straps carry no signal, so the kit's missing values there do not matter here.
# The timer does not take the extraction's parasitics until they are read back: without
# read_spef it timed the routed database on placement estimates, 246 ps better than
# sign-off's setup at the slow corner (runs/routing.rst).
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# the constraints after the wires
# The port budgets count from the clock pin nearest the mean arrival, chosen when the SDC is read;
# read ahead of the SPEF, it was chosen with no wires and stood 10 ps from the mean, which moved
# every port's hold slack by as much (runs/routing.rst, ninth run).
read_sdc $::env(SDC_FILE)

# report
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
