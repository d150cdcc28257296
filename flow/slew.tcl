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
