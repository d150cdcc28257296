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
