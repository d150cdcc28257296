# Global placement and scan chains

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# place globally
global_placement -density $place_density -pad_left 1 -pad_right 1

# soften the channel blockages
# The detailed placer takes a partial blockage as a full one, so the channels turn soft once the
# global placer has filled them to half density.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# stitch the chains by location
source $::env(FLOW_DIR)/scan_chains.tcl

# connect supplies of new cells
global_connect

write_db $::env(OUTPUT)
