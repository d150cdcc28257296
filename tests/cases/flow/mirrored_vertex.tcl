# Broken floorplan: u_vertex1 turned away from the vertex channel

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_vertex1.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
