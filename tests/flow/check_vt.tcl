# Threshold voltage mix

fconfigure stdout -buffering line
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} { incr ::passed } else { incr ::failed }
  puts [format "%-4s %-40s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc finish {} {
  puts "check_vt: $::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# read the database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  check "database readable" 0 "CHECK_ODB is unset or names no readable file"
  finish
}
puts "check_vt: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)

# apply a fault case in a scope of its own
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "check_vt: applying $::env(FAULT)"
  apply {{path} {source $path}} $::env(FAULT)
}
set block [ord::get_db_block]

# sort the standard cells
# Taps, fill and decaps carry no logic and their Vt is the kit's choice, so they are
# counted apart and the share is taken over the logic cells alone. Tie cells count as logic.
set groups {logic tap fill decap}
foreach group $groups {
  foreach flavor {L R SL} { set count($group,$flavor) 0 }
}
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set group tap
  } elseif {[string match DECAP* $name]} {
    set group decap
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name]} {
    set group fill
  } else {
    set group logic
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    incr count($group,$flavor)
  } else {
    lappend unknown $name
  }
}
puts "check_vt: $macros macros left out"
puts "check_vt: taps, fill and decaps are counted apart and tie cells as logic"
puts "check_vt: the SLVT share is judged over the logic cells alone"

# report the counts by Vt
puts [format "%-8s %8s %8s %8s %8s" group LVT RVT SLVT total]
foreach flavor {L R SL} { set count(all,$flavor) 0 }
foreach group $groups {
  puts [format "%-8s %8d %8d %8d %8d" $group $count($group,L) $count($group,R) $count($group,SL) \
    [expr {$count($group,L) + $count($group,R) + $count($group,SL)}]]
  foreach flavor {L R SL} { incr count(all,$flavor) $count($group,$flavor) }
}
set all [expr {$count(all,L) + $count(all,R) + $count(all,SL)}]
puts [format "%-8s %8d %8d %8d %8d" all $count(all,L) $count(all,R) $count(all,SL) $all]

# judge the logic cells
set unknown [lsort -unique $unknown]
check "every standard cell has a known Vt" [expr {![llength $unknown]}] \
  [expr {[llength $unknown] ? "[llength $unknown] masters, first [lindex $unknown 0]" : "L, R or SL"}]
set logic [expr {$count(logic,L) + $count(logic,R) + $count(logic,SL)}]
if {!$logic} {
  check "logic cells found" 0 "no standard cell in the database"
  finish
}
set slvt $count(logic,SL)
set share [expr {100.0 * $slvt / $logic}]
check "SLVT at most 25% of logic cells" [expr {$share <= 25.0}] \
  [format "%.2f%% (%d of %d)" $share $slvt $logic]
if {$all} {
  puts [format "check_vt: SLVT is %.2f%% of all %d standard cells with taps, fill and decaps" \
    [expr {100.0 * $count(all,SL) / $all}] $all]
}
finish
