# Indigirka-AIU scan shift mode

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# shift mode
# Hold scan shift on, so that every scan flip-flop takes its scan input and every clock gate
# is open.
set_case_analysis 1 [get_ports scan_en]
# Hold test mode on, which bypasses both reset synchronizers as the tester expects.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAM macros have only a typical view, so they get twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ports of clk_core
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {rst_core_n rast_valid rast_first rast_quad[*] rast_tile_x[*] rast_tile_y[*] axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast \
  out_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {rast_ready axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] \
  axi_arburst[*] axi_rready out_valid out_data[*] out_last \
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ports of clk_reg
set outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$outside -max 2000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_input_delay {*}$outside -max 2000 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$outside -max 2000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# configuration handshake, clk_reg to clk_core
# The clocks are asynchronous in shift too, so the handshakes keep their functional bounds
# although no scan flip-flop takes their data while it shifts.
set config_sources [get_cells {u_registers.config_request$* u_registers.config_data[*]$*}]
# Bound config_request and config_data to one clk_core period of functional mode.
set_max_delay 1250 -ignore_clock_latency -from $config_sources -to [get_clocks clk_core]
# Drop the hold check of the same crossing between asynchronous clocks.
set_false_path -hold -from $config_sources -to [get_clocks clk_core]

# status acknowledge, clk_reg to clk_core
set status_ack_sources [get_cells {u_registers.status_ack$*}]
# Bound status_ack to one clk_core period of functional mode.
set_max_delay 1250 -ignore_clock_latency -from $status_ack_sources -to [get_clocks clk_core]
# Drop the hold check of the same crossing between asynchronous clocks.
set_false_path -hold -from $status_ack_sources -to [get_clocks clk_core]

# configuration acknowledge and request for a copy, clk_core to clk_reg
set config_return_sources [get_cells {u_control.config_ack$* u_control.config_need$*}]
# Bound config_ack and config_need to one clk_reg period of functional mode.
set_max_delay 5000 -ignore_clock_latency -from $config_return_sources -to [get_clocks clk_reg]
# Drop the hold check of the same crossing between asynchronous clocks.
set_false_path -hold -from $config_return_sources -to [get_clocks clk_reg]

# status handshake, clk_core to clk_reg
set status_sources [get_cells {u_control.status_request$* u_control.status_data[*]$*}]
# Bound status_request and status_data to one clk_reg period of functional mode.
set_max_delay 5000 -ignore_clock_latency -from $status_sources -to [get_clocks clk_reg]
# Drop the hold check of the same crossing between asynchronous clocks.
set_false_path -hold -from $status_sources -to [get_clocks clk_reg]
