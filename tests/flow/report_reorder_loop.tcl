# Reorder loop timing report

fconfigure stdout -buffering line
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%-4s %-50s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  puts "report_reorder_loop: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# check the inputs
set missing {}
foreach name {CHECK_ODB SDC_FILE FLOW_DIR REPORT KIT_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing $name }
}
if {[llength $missing]} {
  check "inputs named" 0 "unset: [join $missing {, }]"
  finish
}
set corner $::env(KIT_CORNERS)
if {$corner ni {slow fast}} {
  check "one corner a session" 0 "KIT_CORNERS is '$corner', not slow or fast"
  finish
}
foreach name {CHECK_ODB SDC_FILE} {
  if {![file readable $::env($name)]} {
    check "$name readable" 0 $::env($name)
    finish
  }
}
set spef_name [expr {$corner eq "slow" ? "SPEF_SLOW" : "SPEF_FAST"}]
set spef ""
if {[info exists ::env($spef_name)] && $::env($spef_name) ne ""} {
  set spef $::env($spef_name)
  if {![file readable $spef]} {
    check "$spef_name readable" 0 $spef
    finish
  }
}

# read the design at one corner
puts "report_reorder_loop: reading $::env(CHECK_ODB) at the $corner corner"
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# find the clock tree
# Clock tree synthesis names its buffers clkbuf_*, and a database without them still has
# ideal clocks.
set tree_buffers [llength [get_cells -quiet clkbuf_*]]
set ::clock_tree_built [expr {$tree_buffers > 0}]

# annotate parasitics
# The SDC places port delays from the mean clock arrival, so parasitics come first. Its set_load
# then needs them once more. Clock wires are estimated on the flow's clock layer.
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
proc annotate {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
annotate
read_sdc $::env(SDC_FILE)
annotate
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  puts "report_reorder_loop: parasitics read from $spef"
} else {
  puts "report_reorder_loop: parasitics estimated from placement"
}
puts [format "report_reorder_loop: %s clocks (%d clock tree buffers)" \
  [expr {$::clock_tree_built ? "propagated" : "ideal"}] $tree_buffers]

# apply a fault case in a scope of its own
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "report_reorder_loop: applying $::env(FAULT)"
  apply {{path} {source $path}} $::env(FAULT)
}

# find the loop registers
# The loop starts at the registered fill mask and at the entry state (pending masks, clear
# bits, valid and issued bits, age matrix). It clears the fill in every mask, wakes the entries,
# picks the oldest ready one and ends at the masks and clear bits, the issued bits, the issue
# flag and the issue queue's entries and tail. A clear bit is its entry's mask reduced against
# the fill that fill_mask registers next, so that the wake-up starts at a register.
set start_patterns {
  u_front.u_fetch.fill_mask[*]$*
  u_front.u_reorder.mask[*]$*
  u_front.u_reorder.clear[*]$*
  u_front.u_reorder.valid[*]$*
  u_front.u_reorder.issued[*]$*
  u_front.u_reorder.older[*]$*
}
set end_patterns {
  u_front.u_reorder.mask[*]$*
  u_front.u_reorder.clear[*]$*
  u_front.u_reorder.issued[*]$*
  u_front.u_reorder.issue$*
  u_front.u_issue_queue.entries[*]$*
  u_front.u_issue_queue.tail[*]$*
}
set start_clocks {}
set start_outputs {}
set start_cells {}
set unmatched {}
foreach pattern $start_patterns {
  set pins [get_pins -quiet $pattern/CLK]
  if {![llength $pins]} { lappend unmatched $pattern }
  foreach pin $pins {
    dict set start_cells [get_full_name [$pin instance]] 1
    lappend start_clocks $pin
  }
  foreach pin [get_pins -quiet $pattern/Q*] {
    if {[sta::pin_direction $pin] eq "output"} { lappend start_outputs $pin }
  }
}
set end_data {}
set end_cells {}
foreach pattern $end_patterns {
  set pins [get_pins -quiet $pattern/D]
  if {![llength $pins]} { lappend unmatched $pattern }
  foreach pin $pins {
    dict set end_cells [get_full_name [$pin instance]] 1
    lappend end_data $pin
  }
}
check "loop registers found" [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "nothing matches [lindex $unmatched 0]" : \
    "[dict size $start_cells] start, [dict size $end_cells] end registers"}]
if {[llength $unmatched]} { finish }

# trace the loop logic
puts "report_reorder_loop: tracing the loop logic"
set reached {}
foreach pin [get_fanin -to $end_data -flat -trace_arcs all] { dict set reached [get_full_name $pin] 1 }
set loop_pins {}
foreach pin [concat $start_outputs [get_fanout -from $start_outputs -flat -trace_arcs all]] {
  if {[dict exists $reached [get_full_name $pin]]} { lappend loop_pins $pin }
}
set loop_pin_names {}
set loop_cells {}
set loop_nets {}
set loop_lib_cells {}
foreach pin [concat $loop_pins $end_data $start_clocks] {
  dict set loop_pin_names [get_full_name $pin] 1
  set inst [$pin instance]
  dict set loop_cells [get_full_name $inst] 1
  dict set loop_lib_cells [get_name [$inst cell]] 1
}
foreach net [get_nets -quiet -of_objects $loop_pins] { dict set loop_nets [get_full_name $net] 1 }
puts [format "report_reorder_loop: %d pins, %d nets and %d cells on loop paths" \
  [dict size $loop_pin_names] [dict size $loop_nets] [dict size $loop_cells]]

# whether an object list holds a loop startpoint, endpoint or a point between
proc touches {objects role} {
  foreach object [concat {*}$objects] {
    set type [sta::object_type $object]
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    switch -- $type {
      Clock { if {$name eq "clk_core"} { return $name } }
      Instance {
        if {$role eq "from" && [dict exists $::start_cells $name]} { return $name }
        if {$role eq "to" && [dict exists $::end_cells $name]} { return $name }
        if {$role eq "through" && [dict exists $::loop_cells $name]} { return $name }
      }
      Pin - Port {
        set cell [regsub {/[^/]*$} $name ""]
        if {$role eq "from" && [dict exists $::start_cells $cell]} { return $name }
        if {$role eq "to" && [dict exists $::end_cells $cell]} { return $name }
        if {[dict exists $::loop_pin_names $name]} { return $name }
      }
      Net { if {[dict exists $::loop_nets $name]} { return $name } }
      LibertyCell { if {[dict exists $::loop_lib_cells [get_name $object]]} { return $name } }
    }
  }
  return ""
}

# record path exceptions by their object groups
namespace eval ::loop_sdc {
  variable found {}

  proc path_exception {command args} {
    variable found
    set groups {}
    set last ""
    foreach word $args {
      if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> transition role]} {
        set last $role
      } elseif {[string match -* $word] || $last eq ""} {
        set last ""
      } else {
        lappend groups [list $last $word]
        set last ""
      }
    }
    set hits {}
    foreach group $groups {
      lassign $group role objects
      set hit [::touches $objects $role]
      if {$hit eq ""} return
      lappend hits "-$role $hit"
    }
    lappend found "$command [join $hits]"
  }

  proc object_exception {command args} {
    variable found
    foreach word $args {
      if {[string match -* $word] || ![sta::is_object [lindex $word 0]]} continue
      set hit [::touches $word through]
      if {$hit ne ""} {
        lappend found "$command on $hit"
        return
      }
    }
  }

  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} "path_exception $command {*}\$args"
  }
  foreach command {set_disable_timing set_case_analysis set_logic_zero set_logic_one set_logic_dc} {
    proc $command {args} "object_exception $command {*}\$args"
  }
}

# read the exceptions as the timer holds them
# write_sdc gives every exception with its objects by name, whatever route set it.
file mkdir [file dirname $::env(REPORT)]
set written [file rootname $::env(REPORT)].sdc
write_sdc -no_timestamp $written
puts "report_reorder_loop: reading the exceptions back from $written"
set channel [open $written]
set text [read $channel]
close $channel
set command ""
set exceptions 0
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set command [string trim [regsub -all {\\\n} $command " "]]
  set word [lindex [split $command] 0]
  if {[info commands ::loop_sdc::$word] ne ""} {
    incr exceptions
    namespace eval ::loop_sdc $command
  }
  set command ""
}
set found $::loop_sdc::found
check "no exception applies to the loop" [expr {![llength $found]}] \
  [expr {[llength $found] ? "[llength $found] of $exceptions, first: [lindex $found 0]" : "$exceptions checked"}]

# look for constants on loop paths
set constants {}
foreach pin $loop_pins {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} { lappend constants [get_full_name $pin] }
}
check "no constant on the loop" [expr {![llength $constants]}] \
  [expr {[llength $constants] ? "[llength $constants] pins, first [lindex $constants 0]" : "[llength $loop_pins] pins"}]

# time every loop endpoint
# Each search frees the path ends of the one before, so every path is kept as plain values
# (slack in ps, startpoint, endpoint, whether it is one plain cycle).
puts "report_reorder_loop: timing [llength $end_data] loop endpoints"
set limit [expr {[llength $end_data] + 1000}]
set period [[get_clocks clk_core] period]
foreach {delay kind cycle} {max setup 1 min hold 0} {
  set paths($kind) {}
  foreach path_end [find_timing_paths -path_delay $delay -from $start_clocks -to $end_data \
      -group_path_count $limit -endpoint_path_count 1 -sort_by_slack] {
    set plain 0
    set edge [expr {[$path_end is_check] && ![$path_end is_path_delay] ? [$path_end target_clk_edge] : "NULL"}]
    if {$edge ne "NULL" && [get_name [$edge clock]] eq "clk_core"} {
      set margin [expr {$delay eq "max" ? [$path_end margin] : -[$path_end margin]}]
      set cycles [expr {round(([$path_end data_required_time] - [$path_end target_clk_delay] + $margin \
        - [$edge time]) / $period)}]
      set plain [expr {$cycles == $cycle}]
    }
    lappend paths($kind) [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $plain]
  }
  set irregular [lsearch -all -inline -index 3 $paths($kind) 0]
  set timed [llength $paths($kind)]
  check "every loop endpoint timed for $kind" [expr {$timed == [llength $end_data]}] \
    "$timed of [llength $end_data]"
  check "every $kind check one plain clk_core cycle" [expr {$timed && ![llength $irregular]}] \
    [expr {[llength $irregular] ? "[llength $irregular] not, first [lindex $irregular 0 2]" : "$timed paths"}]
}

# judge the slack
foreach kind {setup hold} {
  if {![llength $paths($kind)]} {
    check "$kind slack not negative" 0 "no path"
    continue
  }
  set worst($kind) [lindex $paths($kind) 0 0]
  check "$kind slack not negative" [expr {$worst($kind) >= 0}] [format "worst %.1f ps" $worst($kind)]
}

# list the worst paths
proc table {channel rows} {
  puts $channel [format "%9s  %-44s %s" slack_ps startpoint endpoint]
  foreach row $rows {
    puts $channel [format "%9.1f  %-44s %s" {*}[lrange $row 0 2]]
  }
}
puts "report_reorder_loop: [llength $end_data] endpoints, [llength $paths(setup)] setup and [llength $paths(hold)] hold paths"
puts "report_reorder_loop: ten worst setup paths"
table stdout [lrange $paths(setup) 0 9]

# write the full report
set channel [open $::env(REPORT) w]
puts $channel "Reorder loop at the $corner corner"
puts $channel "database $::env(CHECK_ODB)"
puts $channel "constraints $::env(SDC_FILE)"
puts $channel "parasitics [expr {$spef ne {} ? $spef : {estimated from placement}}]"
puts $channel "clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $channel "endpoints [llength $end_data], setup paths [llength $paths(setup)], hold paths [llength $paths(hold)]"
foreach kind {setup hold} {
  if {[info exists worst($kind)]} { puts $channel [format "worst %s slack %.1f ps" $kind $worst($kind)] }
}
puts $channel "exceptions on the loop [llength $found]"
foreach line $found { puts $channel "  $line" }
foreach kind {setup hold} {
  puts $channel "\n$kind slack at every loop endpoint"
  table $channel $paths($kind)
}
close $channel
foreach delay {max min} {
  report_checks -path_delay $delay -from $start_clocks -to $end_data -group_path_count $limit \
    -endpoint_path_count 1 -format full_clock -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
}
puts "report_reorder_loop: report written to $::env(REPORT)"
finish
