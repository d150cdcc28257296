# Hold repair on the finished route, on the extraction of that route, and the route of its buffers
#
# The ECO stage (flow/eco.tcl) repairs on the extraction of the route stage's wires. Where its
# repair_design splits a routed net with a buffer, the driver's part keeps the whole net's
# extracted wire in timing until the next extraction, so a path through it reads too slow there:
# on the twenty-second run the write-data inputs of the vertex SRAMs read +48.3 ps of hold at the
# fast corner on the route stage's extraction, and -13.2 ps on the extraction of the ECO stage's
# own route, after the threshold-voltage swaps (runs/back_end.rst). This stage reads the ECO
# database's own extraction, repairs hold with the test inputs free, as the ECO stage does, without
# giving up setup, legalises the new buffers alone and routes their nets. A hold buffer stands at
# the load that it delays, so the net that it splits keeps nearly all of its extracted wire.
# Ahead of the hold repair, the driver of each signal net with a pin over its slew limit on this
# extraction is resized to the next stronger cell of its function and threshold voltage. On the
# twenty-second run one pin stayed at 321.0 ps against the slow corner's 320 ps behind a BUFx2
# that was already SLVT, so the threshold-voltage stage could not mend it. A resized cell is
# legalised and its nets routed again with the hold buffers. Loads that stay over the limit
# behind a driver with no stronger cell are then given a buffer of their own (buffer_far_loads).

set eco_wires 1
source $::env(FLOW_DIR)/eco_common.tcl

report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [cell_state]
global_route -start_incremental

source $::env(FLOW_DIR)/slew.tcl

# find the next stronger cell of a master's function and threshold voltage, or none
# The kit keeps each threshold voltage's buffers and gates in libraries of their own, so the
# equivalent cells of the master's own library share its threshold voltage.
proc stronger_cell {master} {
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} { return "" }
  sta::make_equiv_cells [$cell liberty_library]
  set area [get_property $cell area]
  set best ""
  foreach equiv [sta::find_equiv_cells $cell] {
    set name [get_property $equiv name]
    if {[string match *x1p* $name] || [string match *xp* $name] || [string match DFFHQx4* $name]} continue
    set equiv_area [get_property $equiv area]
    if {$equiv_area <= $area} continue
    if {$best eq "" || $equiv_area < [get_property $best area]} { set best $equiv }
  }
  return $best
}

# resize the drivers of the pins over their slew limit
set resized [replace_slew_drivers eco: stronger_cell]
puts "eco: [llength $resized] drivers resized, [sta::max_slew_violation_count] pins over the slew limit after"

# buffer the far loads that the resize left over the limit
set split [buffer_far_loads eco: BUFx4f_ASAP7_75t_R]
puts "eco: [llength $split] nets split"

# repair hold
free_test_inputs
source $::env(FLOW_DIR)/reset_hold.tcl
repair_timing -hold -hold_margin 5
hold_test_inputs

legalise_changed $before

# take up the wires of every net on the named cells ahead of the route
# On the twenty-fourth run the router stopped twice with DRT-1231 (a pin with no access point)
# on the routed SE pin of a scan flop that the hold repair left as it was, first on
# cfg_vertex_base[17] and then on magnitude_1[6], and each stop cost a full pass over the chip
# (route_to_end in flow/eco_common.tcl). With the wires of those two cells' nets taken up, the
# third attempt went through the whole first pass without a stop (runs/back_end.rst).
set reroute_cells {
  {u_control.cfg_vertex_base\[17\]$_SDFFE_PP0P_}
  {u_back.u_barycentric.g_vertex\[0\].u_convert.magnitude_1\[6\]$_DFF_P_}
}
set taken 0
foreach name $reroute_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: $name is not in the design, so its nets keep their wires"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
}
puts "eco: wires of $taken nets taken up on [llength $reroute_cells] named cells"

route_changed $before $::env(REPORT_DIR)/eco_hold_drc.rpt $::env(OUTPUT)
