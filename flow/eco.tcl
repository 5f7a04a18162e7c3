# Procedures for an ECO round on a routed database: only new and resized cells move

proc lock_placement {} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_placement {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells are placed beside the pins they drive, then legalised
proc place_new_cells {locked} {
  detailed_placement
  unlock_placement $locked
  check_placement -verbose
}
