# Repair and detailed placement

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# cells that repair never picks
# DFFHQx4 has no scan twin. The fractional drive strengths are barred as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# free the test inputs for repair
# Case analysis makes scan_en and scan_mode constant, and repair then leaves their nets, which
# reach every scan flip-flop, unbuffered. Sign-off holds them in each mode by its own SDC.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# one tie cell for each constant input
# Synthesis leaves one TIELO and one TIEHI for the whole design, and the routed TIELO net then
# reached 33 pins across the die with 1.2 ns of slew (runs/signoff.rst). Each load gets a tie
# cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie] 0]
}

# buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# return to functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# report timing at the slow corner
estimate_parasitics -placement
set report [open $::env(REPORT) w]
puts $report [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# name a pin by its unit
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![string match */* $name]} { return "port [regsub {\[.*} $name {}]" }
  set parts [split [lindex [split $name /] 0] .]
  if {[llength $parts] < 2} { return "aiu" }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

puts $report "\nworst paths"
puts $report [format "%9s  %-28s %-28s %s" slack_ps start_unit end_unit endpoint]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
  puts $report [format "%9.1f  %-28s %-28s %s" [get_property $path_end slack] \
    [unit_of [get_property $path_end startpoint]] [unit_of [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}

# sum up every failing endpoint by unit
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pair [format "%-28s %-28s" [unit_of [get_property $path_end startpoint]] [unit_of [get_property $path_end endpoint]]]
  dict lappend units $pair [get_property $path_end slack]
}
puts $report "\nfailing endpoints by unit"
puts $report [format "%-28s %-28s %9s %9s" start_unit end_unit endpoints worst_ps]
set rows {}
dict for {pair slacks} $units {
  lappend rows [list $pair [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
foreach row [lsort -real -index 2 $rows] {
  puts $report [format "%s %9d %9.1f" {*}$row]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area

# estimate static IR drop at the specification's SRAM power
# The kit gives M8 and M9 no resistance, which stops the analysis, so they get the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_power_activity -input -activity 0.2
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.005 }
    fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 0.008 }
  }
}
report_power -scene slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL
}
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
