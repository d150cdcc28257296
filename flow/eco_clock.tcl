# A clock buffer of its own for a far sink of a leaf clock net, and the route of its nets
#
# On the twenty-fourth run's final database, after the clean-up route and slew stages, the
# fourteenth sign-off run read 65.3 ps of clock slew at TT against 60 at one register of the
# reorder buffer (runs/signoff.rst). Its leaf net, driven from (28.8, 93.2) um, runs from that
# sink up to y = 114 um and back down to group_slot[15], and the clean-up route stage, which
# routed the net anew, gave it the same path (runs/back_end.rst). This stage hangs each named
# sink on a buffer of the tree's own cell (clock_buffer in flow/settings.tcl), placed halfway
# between the net's driver and the sink, as flow/slew.tcl does for signal nets. The leaf net
# loses its far sink and the detour with it, and the new net is short, so the sink's slew falls
# while its latency stays near that of the other sinks: the buffer's delay takes the place of the
# detour's wire delay. The names are of that database, which the flow makes again from the same
# files; a net or pin that is not in the design is left as it is and printed. No timing is read
# here; the threshold-voltage stage after this one extracts the result and repairs hold on it.

set eco_wires 0
source $::env(FLOW_DIR)/eco_common.tcl

# leaf net, its sink, and the miss
set named_sinks {
  {{clknet_2_3__leaf_u_front.u_reorder.g_entry[13].g_group[2].group_clock}
    {u_front.u_reorder.g_entry[13].g_group[2].group_slot[0]$_DFF_P_} CLK
    "clock slew 65.328 ps at TT against 60 at this sink, 1 of 29,024 clock pins"}
}

# a database object by the name that the netlist gives, with the brackets escaped or not
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return NULL
}

remove_fillers
set before [cell_state]
global_route -start_incremental

set units [$block getDbUnitsPerMicron]
set split 0
foreach entry $named_sinks {
  lassign $entry net_name inst_name pin_name miss
  set net [find_named Net $net_name]
  set inst [find_named Inst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    puts "eco: $inst_name/$pin_name on $net_name is not in the design, left as it is ($miss)"
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$net getName]} {
    puts "eco: $inst_name/$pin_name is not a sink of $net_name, left as it is ($miss)"
    continue
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq "NULL"} {
    puts "eco: $net_name has no driver in the design, left as it is ($miss)"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found sink_x sink_y
  set x [expr {($driver_x + $sink_x) / 2.0 / $units}]
  set y [expr {($driver_y + $sink_y) / 2.0 / $units}]
  set buffer_name clkbuf_sink_
  set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
  if {[llength $pin] != 1} {
    puts "eco: $inst_name/$pin_name is not found in the timing graph, left as it is ($miss)"
    continue
  }
  insert_buffer -buffer_cell $clock_buffer -net [$net getName] -load_pins $pin \
    -location [list $x $y] -buffer_name $buffer_name -net_name clknet_sink_
  [$iterm getNet] setSigType CLOCK
  puts [format "eco: %s/%s on %s given %s at (%.1f, %.1f) (%s)" $inst_name $pin_name \
    $net_name $buffer_name $x $y $miss]
  incr split
}
puts "eco: $split clock sinks given a buffer of their own"

legalise_changed $before
route_changed $before $::env(REPORT_DIR)/eco_clock_drc.rpt $::env(OUTPUT)
