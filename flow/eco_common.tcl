# Shared part of the ECO stages (flow/eco.tcl, flow/eco_hold.tcl): the routed database with its
# extracted wires and constraints, and the procedures that legalise, unroute and route again
#
# Sourced at the top of a stage; eco_wires set to 1 annotates the extraction in SPEF.

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1

# annotate the routed wires at both corners, and then read the constraints
# The kit has one set of extraction rules, so both corners read the same SPEF. It comes from
# flow/extract.tcl in a session of its own, since the router goes wrong after an extraction in
# its session. The SPEF is read ahead of the SDC, because the port budgets count from the clock
# pin whose arrival is nearest the mean (at_mean_arrival), and that pin is chosen when the SDC is
# read: chosen with no wires annotated, it stood 10 ps from the mean on the extracted wires, and
# repair passed over two scan-input hold misses of -16.5 ps at the slow corner that sign-off and
# the routed timing read (runs/routing.rst, ninth run).
if {$eco_wires} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set block [ord::get_db_block]

# note every cell's place and master
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

# legalise the new, moved and resized cells alone
# Every cell that repair left where it was is locked, so that legalisation moves only the new
# and resized ones and the routes of the rest stay as they are.
proc legalise_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# unroute every net of a new, moved or resized cell
proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# finish the route
# The router starts from the wires in the database. A first incremental pass routes the nets
# that have none and counts the violations; the later passes rip up and reroute only the
# regions with a violation, at costs that rise every seven passes as the router's own later
# iterations do. Each pass prints its count, and the route ends at zero or after
# ECO_ROUTE_STEPS passes, with what is left in the database and in the report.
# The router can stop with DRT-1231 (a pin with no access point) on a net next to the changed
# ones. The error that reaches Tcl holds only its code, so the router's output is kept as well
# (utl::teeStringBegin) and the pins are read from it; the wires of every net on the cells that
# it names are then taken up too, and the router starts again, at most three times.
proc finish_route {steps report} {
  set start [clock seconds]
  detailed_route -single_step_dr -output_drc $report -verbose 1
  # size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost, marker decay,
  # rip-up mode (3 incremental, 0 the regions with a violation), follow the guides
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set count [drt::detailed_route_num_drvs]
  puts "eco: route pass 0 (incremental): $count violations, [expr {[clock seconds] - $start}] s"
  set pass 0
  foreach {drc marker fixed decay maze} {8 32 8 0.95 8  16 64 16 0.9 8  32 128 32 0.9 16
      64 256 64 0.85 16  64 512 128 0.8 32  64 1024 256 0.8 32} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      if {$count == 0 || $pass >= $steps} break
      incr pass
      drt::step_dr 7 $offset $maze $drc $marker $fixed $decay 0 false
      set count [drt::detailed_route_num_drvs]
      puts "eco: route pass $pass (offset $offset, costs $drc $marker $fixed): $count violations, [expr {[clock seconds] - $start}] s"
    }
  }
  drt::step_end
  puts "eco: route finished after $pass passes with $count violations, [expr {[clock seconds] - $start}] s"
}
proc route_to_end {steps report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {finish_route $steps $report} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set name [join [lrange [split $pin /] 0 end-1] /]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
      }
    }
    if {$attempt >= 3 || [dict size $nets] == 0} { error "eco: routing stopped: $message" }
    puts "eco: routing attempt $attempt stopped: $message; [dict size $nets] nets named, routed again"
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
}

# free the test inputs for repair: sign-off judges the slew of the scan_en and scan_mode nets
# in both modes, and the shift paths into the scan inputs, which the functional mode's case
# analysis leaves untimed; their own paths are left out, since they are constant in both modes
proc free_test_inputs {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# the functional mode's case analysis again, and its slack
# With the test inputs free, the crossing bounds of u_control's counters read a few ps short
# of setup through the test clock paths, which the functional mode holds constant.
proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  report_worst_slack -max
  report_worst_slack -min
}

# route the nets of the changed cells again and to the end, then fill and write the database
proc route_changed {before report output} {
  unroute_changed $before
  global_route -end_incremental
  route_to_end $::env(ECO_ROUTE_STEPS) $report
  check_antennas
  fill_and_write $output
}

# fill the rows, check the placement and write the database
proc fill_and_write {output} {
  global fill_cells
  set fillers {}
  foreach cell $fill_cells {
    foreach vt {L R SL} {
      lappend fillers [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  write_db $output
}
