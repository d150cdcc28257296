# Timing ECO on the routed database, and the end of detailed routing
#
# The route stage runs the router's first passes, which route every net (flow/route.tcl). This
# stage repairs timing on the extracted wires, takes up the nets that the repair changed, and
# then lets the router work on its violations alone until none is left or ECO_ROUTE_STEPS passes
# have run. With ECO=off the repair is left out and only the route is finished.

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1
set repair [expr {$::env(ECO) ne "off"}]

# annotate the routed wires at both corners, and then read the constraints
# The kit has one set of extraction rules, so both corners read the same SPEF. It comes from
# flow/extract.tcl in a session of its own, since the router goes wrong after an extraction in
# its session. The SPEF is read ahead of the SDC, because the port budgets count from the clock
# pin whose arrival is nearest the mean (at_mean_arrival), and that pin is chosen when the SDC is
# read: chosen with no wires annotated, it stood 10 ps from the mean on the extracted wires, and
# repair passed over two scan-input hold misses of -16.5 ps at the slow corner that sign-off and
# the routed timing read (runs/routing.rst, ninth run).
if {$repair} {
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

# the worst input slew at the sinks of each buffered clock net, slowest first
# A leaf buffer of the tree can stand far from the registers that it drives (the tree builder
# places the buffers of a gated branch near its gate), and sign-off found the clock slew over its
# limit at such sinks (runs/signoff.rst).
proc clock_net_slews {} {
  set rows {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [$master getName]]} { set driver [$iterm getInst] }
        continue
      }
      lappend sinks $iterm
      # a register's or clock gate's clock pin, not a buffer of the tree
      if {[string match BUF* [$master getName]]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$driver eq "NULL" || [llength $sinks] == 0} continue
    lappend rows [list $worst $db_net $driver $sinks]
  }
  return [lsort -real -decreasing -index 0 $rows]
}

# move a buffer to the middle of its sinks
proc move_to_sinks {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $sinks]
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation $x $y
}

if {$repair} {
  report_worst_slack -max
  report_worst_slack -min
}

remove_fillers
set before [cell_state]
global_route -start_incremental

if {$repair} {
  # move the leaf buffers of the slowest clock nets to their sinks
  # The slew is read at the slow corner on this extraction. Where sign-off read 66.2 ps at the
  # typical corner against its limit of 60 (g_scalar[9]'s gated branch), this reads 70.2 ps, so
  # 50 ps here leaves about a fifth in hand (runs/routing.rst, seventh run).
  set clock_slew_limit 50.0
  set moved 0
  set split 0
  set listed 0
  foreach row [clock_net_slews] {
    lassign $row slew net inst sinks
    if {$listed < 5 || $slew > $clock_slew_limit} {
      puts [format "eco: clock net %s, sink slew %.1f ps at the slow corner, from %s" \
        [$net getName] $slew [$inst getName]]
      incr listed
    }
    if {$slew <= $clock_slew_limit} continue
    # A macro's clock pin on such a net gets a buffer of its own, of the leaf's master, beside
    # the pin, and the leaf buffer moves to the middle of the registers. An SRAM's clock pin
    # loads the leaf more than twenty flip-flops (25 fF), and moving the leaf alone left one such
    # net at 61.2 ps at the typical corner in sign-off (runs/signoff.rst, fourth run). In scratch
    # sessions on placement estimates, the buffer halved both the registers' and the SRAM's clock
    # slew, delayed the SRAM's clock by 19 ps at SS, and brought 7 of its inputs within 5 ps of
    # their hold limit at FF, which the hold repair below takes up (runs/routing.rst, tenth run).
    set registers {}
    set macro_pins {}
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers] > 0} {
      foreach iterm $macro_pins {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set name [format "clkbuf_macro_%d" $split]
        insert_buffer -buffer_cell [[$inst getMaster] getName] -net [$net getName] \
          -load_pins $pin -location [list $x $y] -buffer_name $name -net_name clknet_macro_$split
        [$iterm getNet] setSigType CLOCK
        puts [format "eco: %s/%s given %s at (%.1f, %.1f)" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $name $x $y]
        incr split
      }
      set sinks $registers
    }
    move_to_sinks $inst $sinks
    incr moved
  }
  puts "eco: $moved clock buffers moved to their sinks, $split macro clock pins given a buffer"

  # repair slew, capacitance, setup and then hold, with the test inputs free
  # Sign-off judges the slew of the scan_en and scan_mode nets in both modes, and their own paths
  # are left out, since they are constant in both sign-off modes. repair_design on the extracted
  # wires mends the slew and capacitance misses that estimates at global routing did not show
  # (runs/signoff.rst). Pin swaps, clones and removed buffers would change nets whose cells stay
  # put, so setup repair is kept to moves that the unrouting below can follow.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set_false_path -from [get_ports {scan_en scan_mode}]
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  source $::env(FLOW_DIR)/reset_hold.tcl
  repair_timing -hold -hold_margin 5 -allow_setup_violations
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # slack in the functional mode again
  # With the test inputs free, the crossing bounds of u_control's counters read a few ps short
  # of setup through the test clock paths, which the functional mode holds constant.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  report_worst_slack -max
  report_worst_slack -min

  # legalise the new, moved and resized cells alone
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
route_to_end $::env(ECO_ROUTE_STEPS) $::env(REPORT_DIR)/eco_drc.rpt
check_antennas

# fill the rows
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
