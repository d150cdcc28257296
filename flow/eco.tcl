# Timing ECO on the routed database

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# annotate the routed wires at both corners
# The kit has one set of extraction rules, so both corners read the same SPEF. It comes from
# flow/extract.tcl in a session of its own, since the router goes wrong after an extraction in
# its session.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min

# note every cell's place and master
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}
remove_fillers
set before [cell_state]

# repair slew, capacitance, setup and then hold, with the test inputs free
# Sign-off judges the slew of the scan_en and scan_mode nets in both modes, and their own paths
# are left out, since they are constant in both sign-off modes. repair_design on the extracted
# wires mends the slew and capacitance misses that estimates at global routing did not show
# (runs/signoff.rst). Pin swaps, clones and removed buffers would change nets whose cells stay
# put, so setup repair is kept to moves that the unrouting below can follow.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
source $::env(FLOW_DIR)/reset_hold.tcl
repair_timing -hold -hold_margin 5 -allow_setup_violations
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

# legalise the new and resized cells alone
# Every cell that repair left where it was is locked, so that legalisation moves only the new
# and resized ones and the routes of the rest stay as they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] cells locked during legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# unroute every net of a new, moved or resized cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "eco: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# route the changed nets and fill again
# ROUTE_ITERATIONS bounds the router here as in the route stage: on a route that still has
# violations, the router would otherwise go on with them too.
# The router can stop with DRT-1231 (a pin with no access point) on a net next to the changed
# ones. The wires of every net on the cells that the message names are then taken up too, and the
# router runs again, at most three times.
proc unroute_named {message} {
  set block [ord::get_db_block]
  set count 0
  foreach word [regexp -all -inline {[^\s:,()']+} $message] {
    set inst [$block findInst [lindex [split $word /] 0]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
    }
  }
  return $count
}
if {[dict size $touched] == 0} {
  puts "eco: no net changed, so nothing is routed again"
} else {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 \
      -droute_end_iter $::env(ROUTE_ITERATIONS)} message]} break
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} { error $message }
    puts "eco: routing attempt $attempt stopped: $message"
    puts "eco: [unroute_named $message] more nets to route again"
  }
}
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
