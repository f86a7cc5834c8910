# Legalise a few new or moved cells on a placed database

# Every other cell is locked for the legalisation and gets its recorded
# placement status back after it, so that only the cells given move.
# placement is a dict of instance name to placement status, recorded
# before the changes.
proc legalise_only {cells placement} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placement $name]} {
      $inst setPlacementStatus [dict get $placement $name]
    }
  }
}
