# Power grid

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 rise through M5, M6 and M7 to a mesh on M8 and M9 that carries power
# only. Its M9 straps are the block's supply pins. Most of the drop is in the rails between
# M5 straps, so M5 runs at twice the kit's density, M6 at twice and M7 every 5.4 um, while
# M8 and M9, which carry no signals, are wide. The upper straps start 1 um inside the core,
# because the port registers along the edges draw the most current.
# Each stack from a rail to an M5 strap is one cut a layer, centred on an M3 track: pdngen's
# default arrays of three cuts put pads 0.1 um wide across three M3 tracks at every crossing,
# the most common cause of the detailed router's violations at 1.35 um (runs/routing.rst).
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_rows 1 -max_columns 1 -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# vias above M6
# Default via arrays between M6 and M7 break the V6 spacing rule, and those between M8 and M9
# break the GDS wire check, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAM supply pins run east-west on M4. M5 straps cross them and M6 straps join those
# to the M7 straps of the core grid. The grid's halo stays inside the rows' halo, because a
# wider one takes the vias off the rails of the first row beside the SRAM.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# narrow the stacks' M3 patches to their track
# M3 runs north and south, but pdngen meets M3's minimum area at each rail-to-M5 stack with a
# patch 0.028 um wide and 0.043 um tall, which comes 5 nm into the spacing of the tracks on
# either side. The detailed router reported 1,882 M3 spacing markers against them, 13 nm wide,
# after its second iteration (runs/routing.rst). Each patch keeps its height, which covers both
# via pads, and is cut to the track's width, which still meets the minimum area.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set m3_width [$m3 getWidth]
set m3_area [expr {[$m3 getArea] * [$block getDbUnitsPerMicron] ** 2}]
set patches {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m3 || [$box getDX] <= $m3_width} continue
      if {[$box getDY] > 10 * $m3_width} {
        error "power: an M3 supply shape is wide and long: [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
      lappend patches $swire $box
    }
  }
}
foreach {swire box} $patches {
  set x1 [expr {([$box xMin] + [$box xMax]) / 2 - $m3_width / 2}]
  set x2 [expr {$x1 + $m3_width}]
  set y1 [$box yMin]
  set y2 [$box yMax]
  if {$m3_width * ($y2 - $y1) < $m3_area} {
    error "power: the M3 patch at $x1 $y1 would fall under the minimum area"
  }
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m3 $x1 $y1 $x2 $y2 $type
}
puts "power: [expr {[llength $patches] / 2}] M3 patches cut to the track width"

# check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(OUTPUT)
