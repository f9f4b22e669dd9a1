# Release the held registers after global placement

# Let detailed placement and repair move every cell that is no macro
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "release_fixed: $released cells released"
