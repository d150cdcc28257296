# Floorplan and scan check

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(CHECK_ODB)
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "applying $::env(FAULT)"
  source $::env(FAULT)
}
set block [ord::get_db_block]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%-4s %-46s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc near {value target tolerance} { return [expr {abs($value - $target) <= $tolerance}] }

# settings against the specification's targets
check "starting utilization 56%" [expr {$utilization == 0.56}] $utilization
check "outline 1.6:1 wide to tall" [expr {$aspect_ratio == 1.6}] $aspect_ratio
check "signal layers M2 to M7" [expr {$signal_layers eq "M2-M7"}] $signal_layers
check "clock layers end at M7" [string match *-M7 $clock_layers] $clock_layers
check "supply pins on M9" [expr {$supply_pin_layer eq "M9"}] $supply_pin_layer
check "seven clk_core chains and one clk_reg chain" [expr {$scan_chains_core == 7 && $scan_chains_reg == 1}] \
  "$scan_chains_core + $scan_chains_reg"
check "SRAM channels 25 um, vertex channel 30 um" [expr {$sram_channel == 25.0 && $vertex_channel == 30.0}] \
  "$sram_channel, $vertex_channel"
check "channels at half density" [expr {$channel_density == 50}] $channel_density

# outline
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
check "core 1.6:1 within 2%" [near [expr {$width / $height}] 1.6 0.032] [format "%.3f x %.3f um" $width $height]
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
if {$synthesized eq "NULL"} {
  check "core sized from the synthesized area" 0 "no synthesized_area in the database"
} else {
  set area [expr {[$synthesized getValue] / $utilization}]
  check "core sized from the synthesized area" [near [expr {$width * $height}] $area [expr {0.01 * $area}]] \
    [format "%.0f um2 for %.0f / %.2f" [expr {$width * $height}] [$synthesized getValue] $utilization]
}

# SRAMs by master and instance
proc macro {instance} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$instance.*" [$inst getName]]} { return $inst }
  }
  return ""
}

# the side of a macro that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
      south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0]
}

set expected {
  u_tile0   {MY east {west south}}
  u_tile1   {MY east {west north}}
  u_index   {MY east {south}}
  u_vertex0 {MY east {north}}
  u_vertex1 {R0 west {north east}}
}
set missing 0
foreach {instance rule} $expected {
  set inst [macro $instance]
  if {$inst eq ""} {
    check "$instance present" 0 "not found"
    incr missing
    continue
  }
  lassign $rule orientation facing edges
  set box [$inst getBBox]
  check "$instance orientation $orientation" [expr {[$inst getOrient] eq $orientation}] [$inst getOrient]
  check "$instance pin edge faces $facing" [expr {[pin_edge $inst] eq $facing}] [pin_edge $inst]
  set abutting {}
  if {[$box xMin] == [$core xMin]} { lappend abutting west }
  if {[$box xMax] == [$core xMax]} { lappend abutting east }
  if {[$box yMin] == [$core yMin]} { lappend abutting south }
  if {[$box yMax] == [$core yMax]} { lappend abutting north }
  check "$instance abuts the [join $edges { and }] core edge" [expr {[lsort $abutting] eq [lsort $edges]}] $abutting
  dict set boxes $instance $box
}

# gaps and channels between SRAMs
if {!$missing} {
  set tile0 [dict get $boxes u_tile0]
  set tile1 [dict get $boxes u_tile1]
  set index [dict get $boxes u_index]
  set vertex0 [dict get $boxes u_vertex0]
  set vertex1 [dict get $boxes u_vertex1]
  # 87 rasterizer pins at 0.3 um need 26 um
  set gap [um [expr {[$tile1 yMin] - [$tile0 yMax]}]]
  check "rasterizer pin gap between the tile SRAMs" [expr {$gap >= 26.0}] [format "%.2f um" $gap]
  set gap [um [expr {[$vertex1 xMin] - [$vertex0 xMax]}]]
  check "vertex channel $vertex_channel um" [near $gap $vertex_channel 0.1] [format "%.2f um" $gap]
  set gap [um [expr {[$index xMin] - [$tile0 xMax]}]]
  check "u_index east of the u_tile0 channel" [expr {$gap >= $sram_channel - 0.1}] [format "%.2f um" $gap]

  # find a half-density blockage on each pin edge
  set channels {
    u_tile0 east u_tile1 east u_index east u_vertex0 east u_vertex1 west
  }
  foreach {instance side} $channels {
    set box [dict get $boxes $instance]
    set found ""
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      set touches [expr {$side eq "east" ? [$area xMin] == [$box xMax] : [$area xMax] == [$box xMin]}]
      set overlaps [expr {[$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]}]
      if {$touches && $overlaps} { set found $blockage }
    }
    if {$found eq ""} {
      check "$instance channel" 0 "no blockage on its $side edge"
    } else {
      set wide [um [[$found getBBox] getDX]]
      set want [expr {$instance in {u_vertex0 u_vertex1} ? $vertex_channel : $sram_channel}]
      check "$instance channel" [expr {[near $wide $want 0.1] && [$found getMaxDensity] == 50}] \
        [format "%.2f um at %.0f%%" $wide [$found getMaxDensity]]
    }
  }
}

# pin sides and layers
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} { return [list west $layer [$box yMin]] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer [$box yMin]] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer [$box xMin]] }
      if {[$box yMax] == [$die yMax]} { return [list north $layer [$box xMin]] }
    }
  }
  return [list none none 0]
}

set rules {
  rast_* west M4
  out_* east M4
  axi_* north M5
  reg_* south M5
  clk_* south M5
  rst_* south M5
  scan_* south M5
}
foreach {pattern side layer} $rules {
  set wrong {}
  set total 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr total
    lassign [pin_side $bterm] pin_side pin_layer position
    if {$pin_side ne $side || $pin_layer ne $layer} { lappend wrong "[$bterm getName] $pin_side $pin_layer" }
    if {$pattern eq "rast_*" && !$missing && ($position < [$tile0 yMax] || $position > [$tile1 yMin])} {
      lappend wrong "[$bterm getName] outside the tile gap"
    }
  }
  check "$pattern on the $side edge on $layer" [expr {$total > 0 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [lindex $wrong 0] : "$total pins"}]
}

# routing layers and supply pins
set top [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
check "signals routed no higher than M7" [expr {$top eq "M7"}] $top
foreach net {VDD VSS} {
  set layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set layers [lsort -unique $layers]
  check "$net pins on $supply_pin_layer" [expr {$layers eq $supply_pin_layer}] $layers
}

# taps
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { incr taps }
}
check "tap cells inserted" [expr {$taps > 0}] "$taps"

# trace each chain from scan_in through SI and QN to scan_out
proc clock_port {iterm} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# whether a flip-flop's D takes another's QN, directly or through an inverter
proc feeds {from to} {
  set net [[$from findITerm QN] getNet]
  set target [[$to findITerm D] getNet]
  if {$net eq $target} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] && \
        [[$inst findITerm Y] getNet] eq $target} { return 1 }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lengths {}
set on_chain {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_reg} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops {}
  set clocks {}
  set end ""
  set previous ""
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $next] == 1} {
      set inst [lindex $next 0 1]
      if {[dict exists $on_chain $inst]} { lappend chain_faults "[$inst getName] on two chains"; break }
      dict set on_chain $inst $chain
      lappend flops $inst
      dict set clocks [clock_port [$inst findITerm CLK]] 1
      if {[[$inst findITerm SE] getNet] ne $scan_enable} { lappend chain_faults "[$inst getName] SE not on scan_en" }
      if {$previous ne "" && [string match {*.stage1$*} [$previous getName]] && ![feeds $previous $inst]} {
        lappend chain_faults "[$previous getName] followed by [$inst getName]"
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set end [lindex $ports 0 1]
      break
    }
  }
  set domain [expr {$chain < $scan_chains_core ? "clk_core" : "clk_reg"}]
  check "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]" [expr {$end eq "scan_out\[$chain\]"}] \
    "[llength $flops] flip-flops, ends at [expr {$end eq {} ? {no port} : $end}]"
  check "chain $chain clocked by $domain alone" [expr {[dict keys $clocks] eq $domain}] [dict keys $clocks]
  if {[llength $flops]} {
    check "chain $chain ends on no synchronizer first stage" \
      [expr {![string match {*.stage1$*} [[lindex $flops end] getName]]}] [[lindex $flops end] getName]
  }
  if {$chain < $scan_chains_core} { lappend lengths [llength $flops] }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check "clk_core chains balanced" [expr {$longest - $shortest <= max(4, 0.02 * $longest)}] "$shortest to $longest"

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFF* $master] && ![regexp {^u_(core|reg)_reset\.} [$inst getName]]} { lappend plain [$inst getName] }
}
check "every scan flip-flop on one chain" [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops"
check "only the reset synchronizers stay off the chains" [expr {![llength $plain]}] \
  [expr {[llength $plain] ? "[llength $plain] plain, first [lindex $plain 0]" : ""}]
check "scan enables and synchronizer order" [expr {![llength $chain_faults]}] [lindex $chain_faults 0]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
