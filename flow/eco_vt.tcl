# Slew, setup and hold repair on the routed database by threshold-voltage swaps alone, with no
# new wires
#
# The ECO stage times the nets of the cells that it adds with no wires. On its routed result the
# clock of the SRAM u_vertex0 came later than its hold repair assumed, and three of its data
# inputs and one scan input missed hold at the fast corner by up to 1.7 ps (runs/routing.rst,
# tenth run); on the twenty-first run's routed design its repair_design left 20 pins over the
# slow corner's 320 ps slew limit (worst 345.3 ps; runs/back_end.rst). A second repair with new
# buffers needs a new route, and in a stage that tried it the router stopped with DRT-1231 on
# untouched cells (runs/routing.rst). The kit's LVT, RVT and SLVT twins of a cell share one
# layout but for the implant, so a swap changes neither a pin nor a wire ('signoff help
# closing': swapMaster between flavors needs no new routing, only a new GDS).
# On the extracted wires, in three passes:
# - slew: the driver of each net with a pin over its limit goes to its faster twin (RVT to LVT,
#   LVT to SLVT), which drives more current from the same layout; clock nets are left to the ECO
#   stage;
# - setup: on each endpoint under 2 ps, the data path's first cell from the endpoint back whose
#   output keeps 15 ps of hold goes to its faster twin;
# - hold: on each endpoint under 5 ps, with the test inputs free, the data path's first cell from
#   the endpoint back whose output keeps 60 ps of setup goes to its slower twin (SLVT to LVT, LVT
#   to RVT); a swap that puts a pin over its slew limit is undone.
# Each pass times again after its swaps, until no endpoint is left or no cell can be swapped, and
# no cell is swapped twice.

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1

# the extracted wires at both corners, then the constraints (the SPEF first: flow/eco.tcl says why)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC_FILE)

# hold margin (ps), the same as the ECO stage's repair, and the setup slack that a swapped cell's
# output must keep (ps); an RVT twin is at most about a third slower than its LVT one
set hold_margin 5.0
set setup_reserve 60.0

report_worst_slack -max
report_worst_slack -min

# the slower or the faster twin of a standard cell's master, or none
proc vt_twin {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} { return "" }
  set next [dict get [dict get {slower {SL L L R R {}} faster {R L L SL SL {}}} $step] $vt]
  if {$next eq ""} { return "" }
  set cells [get_lib_cells -quiet */$base$next]
  if {[llength $cells] == 0} { return "" }
  return [lindex $cells 0]
}
proc slower_twin {master} { return [vt_twin $master slower] }
proc faster_twin {master} { return [vt_twin $master faster] }

source $::env(FLOW_DIR)/slew.tcl

# slew: the driver of each net with a pin over its limit to its faster twin
set swapped [replace_slew_drivers eco_vt: faster_twin]
puts "eco_vt: [llength $swapped] cells swapped for slew, [sta::max_slew_violation_count] pins over the slew limit after"

# swap, on each endpoint under the margin of one kind of check, the data path's first cell from
# the endpoint back whose output keeps the reserve of the other kind, to the twin that mends it;
# the endpoint's own cell (an SRAM or a flip-flop), an input port that starts the path and a cell
# on a clock net are left as they are, and a swap that puts a pin over its slew limit is undone.
# Returns the number of cells swapped.
proc swap_on_paths {kind margin reserve} {
  global swapped
  lassign [dict get {setup {max min faster_twin slack_min hold}
    hold {min max slower_twin slack_max setup}} $kind] delay other twin_of other_slack other_kind
  set slew_count [sta::max_slew_violation_count]
  set total 0
  for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 200 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    # the paths' pins first: timing again, as the slack queries below do, frees the path ends
    set paths {}
    foreach end $ends {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_property $point pin]
      }
      lappend paths [list [get_property $end slack] [get_full_name [$end pin]] $pins]
    }
    set count 0
    foreach path $paths {
      lassign $path slack endpoint pins
      foreach pin [lreverse [lrange $pins 0 end-1]] {
        if {[get_property $pin direction] ne "output" || [llength [get_cells -quiet -of_objects $pin]] == 0} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[lsearch -exact $swapped $name] >= 0} continue
        set original [get_lib_cells -of_objects $inst]
        set twin [$twin_of [get_property $original name]]
        if {$twin eq ""} continue
        set kept [get_property $pin $other_slack]
        if {$kept eq "INF" || $kept < $reserve} continue
        puts [format "eco_vt: %s %s -> %s (%s %.2f ps at %s, %s %.1f ps at its output)" $name \
          [get_property $original name] [get_property $twin name] $kind $slack $endpoint \
          $other_kind $kept]
        replace_cell $inst $twin
        lappend swapped $name
        if {[sta::max_slew_violation_count] > $slew_count} {
          puts "eco_vt: $name back to [get_property $original name], a pin went over its slew limit"
          replace_cell $inst $original
          continue
        }
        incr count
        break
      }
    }
    puts "eco_vt: $kind round $round, [llength $paths] endpoints under the margin, $count cells swapped"
    incr total $count
    if {$count == 0} break
  }
  return $total
}

# setup: the ECO stage repairs setup on its own estimates, with the nets of its new cells
# unrouted; this reads the routed wires
puts "eco_vt: [swap_on_paths setup 2.0 15.0] cells swapped for setup"

# hold, with the test inputs free as in the ECO stage's repair: the functional mode's case
# analysis leaves the shift paths into the scan inputs untimed, and a flip-flop made faster above
# shortens them
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_false_path -from [get_ports {scan_en scan_mode}]
report_worst_slack -min
puts "eco_vt: [swap_on_paths hold $hold_margin $setup_reserve] cells swapped for hold"
puts "eco_vt: [llength $swapped] cells swapped in all"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# after the swaps, the worst paths as found again (report_worst_slack -max read a stale -2161.7
# ps after replace_cell in a trial on the same database without parasitics, where report_checks
# found no path under -100 ps)
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(OUTPUT)
