# Clock trees

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# estimate clock wires on M5
# The kit's clock estimate of 51 ohm/um is far above M5's 19, and the tree is routed on M4 to M7.
set_wire_rc -clock -layer $clock_wire_layer

# take the SRAM clock pins off the clock
# The tree builder would give the SRAMs a macro tree of their own, clocked far ahead of the flops
# that they talk to, so they join the register tree after it is built.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# build the trees
# The builder's dummy loads stop it on a cell that it cannot find a layout for (CTS-0118), so
# balancing is left to the clustering.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -dont_use_dummy_load
# Buffer every clock wire longer than 50 um. The flops of one gated group of the operand
# store lie up to 190 um apart, and the builder gave their upper nets and leaves wires of 80 to
# 190 um; at M5's 19 ohm/um and about 0.2 fF/um such a wire alone takes about 100 ps, and global
# routing then read up to 193 ps at one leaf and 164 ps of hold skew (runs/back_end.rst).
repair_clock_nets -max_wire_length 50

# hang each SRAM on the nearest leaf of its clock's register tree
# The builder gives the clock gates a tree of their own, named after the clock, and the ungated
# flops one named after the clock with _regs. The gates' leaves end well ahead of the flops.
foreach {iterm clock_net} $sram_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_leaf_*_${clock_net}_regs" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer of ${clock_net}_regs for [[$iterm getInst] getName]"
  }
  set leaf_net [[$nearest findITerm Y] getNet]
  $iterm connect $leaf_net
  puts [format "sram %s on %s, %.1f um away" [[$iterm getInst] getName] [$leaf_net getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# legalize the tree buffers
detailed_placement
check_placement -verbose
global_connect

# report the trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_design_area

write_db $::env(OUTPUT)
