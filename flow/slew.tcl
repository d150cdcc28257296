# Slew violators

# list the pins over their slew limit, as report_check_types lists them
# A listed line that does not parse stops the stage.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set out [utl::teeStringEnd]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $out] {
    lappend pins $pin
  }
  set listed [regexp -all {\(VIOLATED\)} $out]
  if {$listed != [llength $pins]} {
    error "slew: $listed slew violations listed, [llength $pins] parsed"
  }
  return [lsort -unique $pins]
}

# find the drivers of the nets of these pins, leaving clock nets out
proc slew_drivers {pins} {
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "slew: $name is on the clock net [get_full_name $net], left to the ECO stage"
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -quiet -of_objects $driver]
      if {[llength $inst] == 0} continue
      dict set drivers [get_full_name $inst] [list $inst $name [get_property $pin slew_max]]
    }
  }
  return $drivers
}

# replace the driver of each signal net with a pin over its slew limit by the cell that the
# command next_cell names for its master, for at most three rounds; returns the drivers replaced
proc replace_slew_drivers {prefix next_cell} {
  set replaced {}
  set kept {}
  for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    if {[llength $pins] == 0} break
    set count 0
    dict for {name driver} [slew_drivers $pins] {
      lassign $driver inst pin slew
      if {$name in $replaced || $name in $kept} continue
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set cell [{*}$next_cell $master]
      if {$cell eq ""} {
        puts "$prefix slew at $pin, driver $name ($master) has no replacement"
        lappend kept $name
        continue
      }
      puts [format "%s %s %s -> %s (slew %.1f ps at %s)" $prefix $name $master \
        [get_property $cell name] $slew $pin]
      replace_cell $inst $cell
      lappend replaced $name
      incr count
    }
    puts "$prefix slew round $round, [llength $pins] pins over the limit, $count drivers replaced"
    if {$count == 0} break
  }
  return $replaced
}

# give the loads over their slew limit on each signal net a buffer of their own, halfway between
# the net's driver and the loads' centre; returns the buffers inserted
# A long net can stay over the limit at its far loads behind a driver that has no stronger cell.
# On the twenty-third run's ECO database, 14 clock-gate SE pins of u_back.u_attributes read up to
# 346.6 ps (fast corner) behind the BUFx24 wire2332, whose own output read 62 ps. In a scratch
# session on global-route estimates, a BUFx4f halfway to those pins brought them from 280 to
# 76 ps, and read 156 ps at its own input (runs/back_end.rst, twenty-fourth run).
proc buffer_far_loads {prefix cell} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set far {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    dict lappend far [get_full_name $net] $pin
  }
  set inserted {}
  dict for {net_name loads} $far {
    set driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "$prefix net $net_name has no driving cell pin, left as it is"
      continue
    }
    set driver_box [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2.0}]
    set y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2.0}]

    # centre of the loads
    set load_x 0.0
    set load_y 0.0
    foreach pin $loads {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $loads]
    set load_x [expr {$load_x / $count}]
    set load_y [expr {$load_y / $count}]

    # insert the buffer halfway
    set buffer_x [expr {($x + $load_x) / 2.0 / $units}]
    set buffer_y [expr {($y + $load_y) / 2.0 / $units}]
    set name [format "slew_split_%d" [llength $inserted]]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $loads \
      -location [list $buffer_x $buffer_y] -buffer_name $name -net_name ${name}_net
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
      -filter "direction==output"]]
    puts [format "%s net %s: %d loads over the slew limit given %s at (%.1f, %.1f)" \
      $prefix $net_name $count [get_full_name $buffer] $buffer_x $buffer_y]
    lappend inserted [get_full_name $buffer]
  }
  return $inserted
}
