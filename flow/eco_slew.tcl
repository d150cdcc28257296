# Slew repair on the extraction of the clean-up route, and the route of the resized cells' nets
#
# Every route can leave a net longer than the stage before it timed. On the twenty-fourth run the
# clean-up route stage (flow/eco_clean.tcl) routed the hold ECO stage's violations to zero, and on
# its extraction the threshold-voltage stage found five pins at up to 329.8 ps against the slow
# corner's 320 ps slew limit, all on the net of the SLVT INVx1 _163165_, which it cannot make
# faster (runs/back_end.rst). This stage reads the clean-up route's own extraction, resizes the
# driver of each signal net with a pin over its slew limit to the next drive strength of the same
# cell and threshold voltage, legalises the resized cells alone and routes their nets again. A
# stronger driver also makes its paths faster, and the threshold-voltage stage after this one
# repairs the hold that this costs by swaps, on the extraction of this stage's route.

set eco_wires 1
source $::env(FLOW_DIR)/eco_common.tcl

report_worst_slack -max
report_worst_slack -min

remove_fillers
set before [cell_state]
global_route -start_incremental

source $::env(FLOW_DIR)/slew.tcl

# the same cell at the next drive strength in the kit's names (INVx1 to INVx2, BUFx2 to BUFx3,
# BUFx4f to BUFx5f), of the master's threshold voltage, or none
proc next_drive {master} {
  if {![regexp {^(.+x)([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $master -> stem drive tail]} { return "" }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    set cell [lindex [get_lib_cells -quiet */$stem$next$tail] 0]
    if {$cell ne "" && ![string match *xp* [get_property $cell name]]} { return $cell }
  }
  return ""
}

set resized [replace_slew_drivers eco: next_drive]
puts "eco: [llength $resized] drivers resized for slew, [sta::max_slew_violation_count] pins over the slew limit after"

legalise_changed $before
route_changed $before $::env(REPORT_DIR)/eco_slew_drc.rpt $::env(OUTPUT)
