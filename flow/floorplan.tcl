# Floorplan

source $::env(FLOW_DIR)/settings.tcl
set kit $::env(FLOW_HOME)/platforms/asap7

# read the synthesized netlist
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram7_64x256.lef
source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design aiu
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure the synthesized area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} { dict incr flavors $flavor }
  }
}
puts [format "threshold voltages: LVT %d, RVT %d, SLVT %d cells (%.1f%% SLVT)" [dict get $flavors L] \
  [dict get $flavors R] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cell_count}]]

# derive the outline
# The core holds cells and macros at the starting utilization, 1.6 times as wide as tall, on
# whole sites (0.054 um). Its height is a multiple of both the row (0.27 um) and the M4 pitch
# (0.048 um), so that SRAMs abutting the north edge keep their pins on track.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / $aspect_ratio) / 2.16) * 2.16}]
set width [expr {round($core_area / $height / 0.054) * 0.054}]
puts [format "outline: (%.0f um2 cells in %d instances + %.0f um2 macros) / %.2f = %.0f um2, %.3f x %.3f um" \
  $cell_area $cell_count $macro_area $utilization $core_area $width $height]

# make the die
# The die has a margin of whole rows and M4 tracks, so that the rails on the core's edge keep
# their vias.
set margin 2.16
initialize_floorplan -site asap7sc7p5t -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" \
  -die_area "0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]"
source $kit/openRoad/make_tracks.tcl

# record the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synthesized_area [expr {$cell_area + $macro_area}]

# find each SRAM by its master and instance
proc find_macro {master_name instance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$instance.*" [$inst getName]]} {
      return $inst
    }
  }
  error "no $master_name under $instance"
}

set tile0 [find_macro fakeram_256x64 u_tile0]
set tile1 [find_macro fakeram_256x64 u_tile1]
set index [find_macro fakeram_256x64 u_index]
set vertex0 [find_macro fakeram7_64x256 u_vertex0]
set vertex1 [find_macro fakeram7_64x256 u_vertex1]
set tile_width [expr {[[$tile0 getMaster] getWidth] / double($dbu)}]
set tile_height [expr {[[$tile0 getMaster] getHeight] / double($dbu)}]
set vertex_width [expr {[[$vertex0 getMaster] getWidth] / double($dbu)}]
set vertex_height [expr {[[$vertex0 getMaster] getHeight] / double($dbu)}]

# place the SRAMs on the core edges
# Every pin is on the macro's west edge in R0, so MY turns the pin edge east.
set west $margin
set south $margin
set east [expr {$margin + $width}]
set north [expr {$margin + $height}]
set index_x [expr {$west + $tile_width + $sram_channel}]
# u_vertex1 takes the north-east corner. With a 25 um strip east of it, the placer filled the
# strip with attribute-ring and operand-store logic whose nets and clock wires could reach the
# rest only around the SRAM: 101 fF on one ring select buffer and 264 ps on one clock leaf at
# global routing (runs/back_end.rst, nineteenth run).
set vertex1_x [expr {$east - $vertex_width}]
set vertex0_x [expr {$vertex1_x - $vertex_channel - $vertex_width}]
if {$vertex0_x < $west + $tile_width + $sram_channel + $macro_halo} {
  error "the outline is too narrow for the vertex SRAMs beside the tile channel"
}
place_macro -macro_name [$tile0 getName] -location "$west $south" -orientation MY
place_macro -macro_name [$tile1 getName] -location "$west [expr {$north - $tile_height}]" -orientation MY
place_macro -macro_name [$index getName] -location "$index_x $south" -orientation MY
place_macro -macro_name [$vertex0 getName] -location "$vertex0_x [expr {$north - $vertex_height}]" -orientation MY
place_macro -macro_name [$vertex1 getName] -location "$vertex1_x [expr {$north - $vertex_height}]" -orientation R0
foreach inst [list $tile0 $tile1 $index $vertex0 $vertex1] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# add partial blockages over the pin channels
# The channels take the hold buffers of the SRAM inputs and the registers of their read data,
# so general logic may fill only half of them.
proc add_channel {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity $::channel_density
  puts [format "channel %8.3f %8.3f %8.3f %8.3f at %d%%" $x1 $y1 $x2 $y2 $::channel_density]
}

add_channel [expr {$west + $tile_width}] $south $index_x [expr {$south + $tile_height}]
add_channel [expr {$west + $tile_width}] [expr {$north - $tile_height}] [expr {$west + $tile_width + $sram_channel}] $north
add_channel [expr {$index_x + $tile_width}] $south [expr {$index_x + $tile_width + $sram_channel}] [expr {$south + $tile_height}]
add_channel [expr {$vertex0_x + $vertex_width}] [expr {$north - $vertex_height}] $vertex1_x $north

# add a partial blockage over the reorder buffer
# The reorder buffer's flip-flops gather north of u_tile0, next to the rasterizer pins. After
# the clock trees and hold repair, cells covered 76% of that area against about 62% on
# average (the gated trees of the reorder buffer add 357 clock buffers there), and a quarter
# of the detailed router's markers lay there (runs/routing.rst). This screen keeps the global
# placer's density there lower, so that the later buffers find room. It turns soft with the
# channels.
set screen_x1 $west
set screen_x2 [expr {$west + $tile_width + $screen_width}]
set screen_y1 [expr {$south + $tile_height + $macro_halo}]
set screen_y2 [expr {$screen_y1 + $screen_height}]
set screen [odb::dbBlockage_create $block [expr {round($screen_x1 * $dbu)}] [expr {round($screen_y1 * $dbu)}] \
  [expr {round($screen_x2 * $dbu)}] [expr {round($screen_y2 * $dbu)}]]
$screen setMaxDensity $screen_density
puts [format "screen %8.3f %8.3f %8.3f %8.3f at %d%%" $screen_x1 $screen_y1 $screen_x2 $screen_y2 $screen_density]

# insert taps and cut rows around the SRAMs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# place pins by interface
# Rasterizer pins go in the gap between the tile SRAMs, the AXI read data at the mouth of the
# vertex channel and the AXI address west of the vertex SRAMs.
proc constrain_pins {patterns edge from to} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

set south_start [expr {$index_x + $tile_width + $sram_channel}]
set south_middle [expr {($south_start + $east) / 2}]
constrain_pins rast_* left [expr {$south + $tile_height + $macro_halo}] [expr {$north - $tile_height - $macro_halo}]
constrain_pins out_* right [expr {$south + $macro_halo}] [expr {$north - $vertex_height - $macro_halo}]
constrain_pins {axi_rvalid axi_rready axi_rdata* axi_rid* axi_rresp* axi_rlast} top [expr {$vertex0_x + $vertex_width + $macro_halo}] [expr {$vertex1_x - $macro_halo}]
constrain_pins axi_ar* top [expr {$west + $tile_width + $macro_halo}] [expr {$vertex0_x - $macro_halo}]
constrain_pins {clk_* rst_* scan_*} bottom $south_start $south_middle
constrain_pins reg_* bottom $south_middle [expr {$east - $macro_halo}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# swap flip-flops for scan flip-flops
# The kit's SDFH has the same D, CLK and QN as DFFHQN. The reset synchronizers stay plain,
# because scan_mode bypasses them.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_core_reset.* $name] || [string match u_reg_reset.* $name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  incr swapped
}
puts "scan flip-flops: $swapped"

write_db $::env(OUTPUT)
