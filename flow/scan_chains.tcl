# Scan chain stitching

set block [ord::get_db_block]

# trace a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

# the flip-flop that a flip-flop's output feeds alone, through inverters
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} { return $inst }
    if {![string match INV* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# sort flip-flops into a path that climbs one half of their area and returns down the other
proc snake {insts} {
  set points {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set band [expr {4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set path {}
  foreach side {up down} part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set rows {}
    foreach point $part { dict lappend rows [expr {[lindex $point 2] / $band}] $point }
    set keys [lsort -integer [dict keys $rows]]
    if {$side eq "down"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      foreach point $row { lappend path [lindex $point 0] }
      set flip [expr {!$flip}]
    }
  }
  return $path
}

# sort flip-flops from west to east
proc by_x {insts} {
  set points {}
  foreach inst $insts { lappend points [list $inst [[$inst getBBox] xMin]] }
  set sorted {}
  foreach point [lsort -integer -index 1 $points] { lappend sorted [lindex $point 0] }
  return $sorted
}

# sort flip-flops group by group, each group on one clock net
# Neighbours on one clock net share a branch of the tree, so the short shift paths between them
# see little skew and need few hold buffers. Groups follow their centres from south to north.
proc by_clock_net {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $groups {
    set sum 0
    foreach inst $members {
      incr sum [lindex [$inst getLocation] 1]
    }
    lappend centres [list $net [expr {$sum / [llength $members]}]]
  }
  set path {}
  foreach centre [lsort -integer -index 1 $centres] {
    lappend path {*}[snake [dict get $groups [lindex $centre 0]]]
  }
  return $path
}

# collect scan flip-flops by clock
set core_flops {}
set reg_flops {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk_core { lappend core_flops $inst }
    clk_reg { lappend reg_flops $inst }
    default { error "[$inst getName] has no clock from a port" }
  }
}

# keep each synchronizer's second stage right behind its first
# A first stage must feed its second stage and nothing else, so the chain goes on from it
# into that same flip-flop and never ends on it.
foreach inst [concat $core_flops $reg_flops] {
  if {![string match {*.stage1$*} [$inst getName]]} continue
  set second [next_flop $inst]
  if {$second eq ""} { error "no second stage behind [$inst getName]" }
  dict set followers $inst $second
}
set seconds [dict values $followers]

# split clk_core into strips of equal count from west to east
set leaders {}
foreach inst $core_flops {
  if {$inst ni $seconds} { lappend leaders $inst }
}
set leaders [by_x $leaders]
set count [llength $leaders]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [by_clock_net [lrange $leaders $first $last]]
}

# put clk_reg into one chain
set leaders {}
foreach inst $reg_flops {
  if {$inst ni $seconds} { lappend leaders $inst }
}
lappend chains [by_clock_net $leaders]

# stitch scan_in[i], chain i and scan_out[i]
set scan_enable [[$block findBTerm scan_en] getNet]
set stitched 0
set chain 0
foreach path $chains {
  set order {}
  foreach inst $path {
    lappend order $inst
    if {[dict exists $followers $inst]} { lappend order [dict get $followers $inst] }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }

  # replace the constant driver of scan_out[i]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts [format "chain %d: %d flip-flops, %s, first %s, last %s" $chain [llength $order] \
    [clock_port [[lindex $order 0] findITerm CLK]] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr stitched [llength $order]
  incr chain
}
puts "stitched $stitched of [expr {[llength $core_flops] + [llength $reg_flops]}] scan flip-flops"
