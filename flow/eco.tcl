# Timing ECO on the routed database, and the end of detailed routing
#
# The route stage runs the router's first passes, which route every net (flow/route.tcl). This
# stage repairs timing on the extracted wires, takes up the nets that the repair changed, and
# then lets the router work on its violations alone until none is left or ECO_ROUTE_STEPS passes
# have run. With ECO=off the repair is left out and only the route is finished. The hold ECO stage
# (flow/eco_hold.tcl) repairs hold again on the extraction of this stage's route.

set repair [expr {$::env(ECO) ne "off"}]
set eco_wires $repair
source $::env(FLOW_DIR)/eco_common.tcl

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
  free_test_inputs
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  source $::env(FLOW_DIR)/reset_hold.tcl
  repair_timing -hold -hold_margin 5 -allow_setup_violations
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  hold_test_inputs
  legalise_changed $before
}
route_changed $before $::env(REPORT_DIR)/eco_drc.rpt $::env(OUTPUT)
