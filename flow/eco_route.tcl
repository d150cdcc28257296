# Procedures of an ECO on a routed database: note and legalise the changed cells, unroute their
# nets, finish the route in passes over the violations, and fill the rows.
# flow/eco_final.tcl uses them. flow/eco.tcl holds older copies of some of them, kept there
# unchanged so that its stage is not run again for a change that does not concern it.

# every cell's place, orientation and master
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

# the cells that are new, or whose place, orientation or master changed
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
  }
  return $changed
}

# legalise the changed cells alone: every other placed cell is locked meanwhile, so that its
# routes stay as they are
proc legalise_changed {before} {
  set unchanged {}
  set changed [changed_cells $before]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
  puts "eco: [llength $unchanged] cells locked during legalisation"
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
}

# the signal nets of some cells, by name, clock nets left out on request
proc nets_of {insts {clocks 1}} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {!$clocks && [$net getSigType] eq "CLOCK"} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# the standard cells in the same row as one of the given cells and within a micron of it
# A changed cell can take the pin access of the cell that abuts it, and the router then stops
# with DRT-1231 on that cell's pin ('signoff help closing'); their nets are routed again too,
# but for their clock nets, whose new wires would move the clock arrivals that repair relied on.
proc neighbours_of {insts} {
  set block [ord::get_db_block]
  set margin [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $spans [$box yMin]]} continue
    foreach span [dict get $spans [$box yMin]] {
      if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# take up the wires of some nets
proc unroute {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# the router's passes
# A first incremental pass routes the nets that have no wires and counts the violations; the
# later passes rip up and reroute only the regions with a violation, at costs that rise every
# seven passes as the router's own later iterations do. The route ends at zero violations or
# after the given number of passes.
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

# finish the route, taking up the nets of any cell whose pin the router finds no access to
# The error that the router raises names only its code, so the router's output is kept as well
# and the pins are read from it; at most three attempts.
proc route_to_end {steps report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {finish_route $steps $report} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set insts {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set name [join [lrange [split $pin /] 0 end-1] /]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst ne "NULL"} { lappend insts $inst }
    }
    if {$attempt >= 3 || [llength $insts] == 0} { error "eco: routing stopped: $message" }
    set nets [nets_of $insts]
    puts "eco: routing attempt $attempt stopped: $message; [llength $insts] cells named, [dict size $nets] nets to route again"
    unroute $nets
  }
}

# fill the rows with every threshold voltage's fillers
proc fill_rows {cells} {
  set fillers {}
  foreach cell $cells {
    foreach vt {L R SL} {
      lappend fillers [regsub {_L$} $cell _$vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
