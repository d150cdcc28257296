# Too many SLVT cells: half the logic cells swapped to their SLVT twins

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> cell]} continue
  if {[incr index] % 2} continue
  set twin [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
