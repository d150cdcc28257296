# Constraint, macro and supply checks after global placement

read_db $::env(INPUT)
source $::env(FLOW_DIR)/kit.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

# read the constraints
# A warning while the SDC is read means that a name matched nothing, so it fails like an error.
set read_failed [catch {tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]} message]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $sdc_messages]
verdict "constraints read cleanly" [expr {!$read_failed && $warnings == 0}] \
  [expr {$read_failed ? $message : "$warnings warnings"}]

# look for unconstrained endpoints and unclocked registers
tee -variable setup_messages {check_setup -verbose}
set problems [string trim $setup_messages]
verdict "check_setup is clean" [expr {$problems eq ""}] [lindex [split $problems \n] 0]

# check the macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict "five SRAM macros" [expr {[llength $macros] == 5}] "[llength $macros] found"

foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "$name inside the core" $inside [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  verdict "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  verdict "$name on the manufacturing grid" $on_grid "grid $grid dbu"
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || \
      [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    verdict "$name apart from [$other getName]" $apart ""
  }
}

# check the supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 5} { puts "  unconnected [$inst getName]/[[$iterm getMTerm] getName]" }
      incr loose
    }
  }
}
verdict "every supply pin on its net" [expr {$loose == 0}] "$loose unconnected"

foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -floorplanning} message]
  verdict "$net grid connected" [expr {!$failed}] [expr {$failed ? $message : ""}]
  set pins [llength [[$block findNet $net] getBTerms]]
  verdict "$net has block pins" [expr {$pins > 0}] "$pins"
}

puts "check_global: $failures failed"
if {$failures} { exit 1 }
