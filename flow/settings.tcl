# Physical flow settings

# floorplan
set utilization 0.56
set aspect_ratio 1.6
set sram_channel 25.0
set vertex_channel 30.0
set channel_density 50
# a partial blockage over the reorder buffer, north of u_tile0 and east of it by screen_width
set screen_width 36.0
set screen_height 40.0
set screen_density 70
set macro_halo 2.0
set tap_distance 30

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set supply_pin_layer M9

# placement
# The global placer raises this target to the least density at which the padded cells fit.
set place_density 0.65
set scan_chains_core 7
set scan_chains_reg 1

# clock trees
# LVT gives the flops, so the tree uses LVT buffers as well.
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5

# timing repair
# The routed setup of the SRAM address paths came out at least 18 ps worse than the estimate at
# global routing (-30.9 ps against no worse than -12.9 ps; runs/signoff.rst), so repair ahead of
# routing keeps 25 ps in hand.
set setup_margin 25
set hold_margin 15

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.30

# filler cells, widest first
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
