# A router session of its own over the hold ECO stage's finished route, with the named changes
# that the sign-off of that route asked for
#
# When the router stops with DRT-1231 (a pin with no access point), route_to_end in
# flow/eco_common.tcl takes up the nets of the named cell and starts it again in the same
# session. On the twenty-fourth run the hold ECO stage's router stopped so in its third pass;
# the next attempt counted the violations left before the stop, and after two more passes every
# later pass took no time and left 124 violations in place, shorts and spacing of nets that the
# stage and the retry had taken up among them (runs/back_end.rst). This stage reads the written
# database in a new session, in which the router's incremental pass counts every violation of
# the route afresh, routes on over them in the ECO stages' passes, and fills the rows again.
#
# Ahead of that route it makes the changes below, each for one miss of the thirteenth sign-off
# run on the twenty-fourth run's final database (runs/signoff.rst). They name cells and nets of
# that database, which the flow makes again from the same files; a name that is not in the
# design, or a cell whose master is not the one named, is left as it is and printed. No timing
# is read here; the threshold-voltage stage after this one extracts the result and repairs
# hold on it.

set eco_wires 0
source $::env(FLOW_DIR)/eco_common.tcl

# cell, its master now, its new master, and the miss
set named_cells {
  {_163264_ INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL
    "slew 0.321 ns at SS against 0.32 on its loads _188150_/A1 and _163265_/A; already SLVT"}
  {{clkbuf_2_0__f_u_back.u_results.g_row\[0\].g_column\[3\].gated_clk} BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    "port skew 62.97 ps at SS against 62.5 at u_back.u_results.g_row[0].g_column[3].word[11], the latest of the port registers, which this buffer clocks"}
}

# net, and the miss
# The ECO stages' passes rerouted this leaf net of the reorder group clock with a detour above
# its sinks (606 wire items after the route stage, 922 after the hold ECO stage), and its far
# sink read 65.2 ps of clock slew at TT against 60; the net's route is made anew.
set named_nets {
  {{clknet_2_3__leaf_u_front.u_reorder.g_entry\[13\].g_group\[2\].group_clock}
    "clock slew 65.2 ps at TT against 60 at u_front.u_reorder.g_entry[13].g_group[2].group_slot[0]/CLK"}
}

remove_fillers
set before [cell_state]
global_route -start_incremental

foreach entry $named_cells {
  lassign $entry name master new_master miss
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: $name is not in the design, left as it is ($miss)"
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    puts "eco: $name is $now, not $master, left as it is ($miss)"
    continue
  }
  replace_cell [get_cells -quiet [string map {\\ {}} $name]] [lindex [get_lib_cells */$new_master] 0]
  puts "eco: $name $master -> $new_master ($miss)"
}
legalise_changed $before

foreach entry $named_nets {
  lassign $entry name miss
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco: net $name is not in the design, left as it is ($miss)"
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco: net $name taken up ($miss)"
}

route_changed $before $::env(REPORT_DIR)/eco_clean_drc.rpt $::env(OUTPUT)
