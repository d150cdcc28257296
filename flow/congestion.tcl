# Trial global route for congestion

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# leave the clocks to the tree
# Before clock tree synthesis each clock is one net of 10,000 pins, so it is marked special
# and skipped. The run writes no database.
foreach name {clk_core clk_reg} {
  [[ord::get_db_block] findNet $name] setSpecial
}

# route globally on the placed design
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORT) -verbose
