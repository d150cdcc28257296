# A last timing ECO on the routed, filled database of the ECO stage
#
# The ECO stage (flow/eco.tcl) repairs on the extraction of the route stage's database, so the
# nets of the cells that it adds have no wires when it times them. On its routed result, three
# data inputs of the SRAM u_vertex0, behind the clock buffer that the stage gave the SRAM's clock
# pin, missed hold at the fast corner by up to 1.7 ps (runs/routing.rst, tenth run). This stage
# extracts that result, repairs hold and slew on it, and routes the nets that the repair changed;
# it leaves the clock tree as it is. The route's passes are those of flow/eco_route.tcl.

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1

# the extracted wires at both corners, then the constraints (the SPEF first: flow/eco.tcl says why)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
source $::env(FLOW_DIR)/eco_route.tcl
set block [ord::get_db_block]

report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [cell_state]
global_route -start_incremental

# repair slew, capacitance, setup and hold with the test inputs free, as the ECO stage does
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
source $::env(FLOW_DIR)/reset_hold.tcl
repair_timing -hold -hold_margin 5 -allow_setup_violations
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
report_worst_slack -max
report_worst_slack -min

# legalise the new and resized cells alone, and unroute their nets and their neighbours' nets
legalise_changed $before
set changed [changed_cells $before]
set touched [nets_of $changed]
set neighbours [neighbours_of $changed]
set touched [dict merge $touched [nets_of $neighbours 0]]
puts "eco_final: [llength $changed] new or changed cells, [llength $neighbours] cells beside them"
puts "eco_final: [dict size $touched] nets to route again"
unroute $touched
global_route -end_incremental

route_to_end $::env(ECO_ROUTE_STEPS) $::env(REPORT_DIR)/eco_final_drc.rpt
check_antennas
fill_rows $fill_cells
write_db $::env(OUTPUT)
