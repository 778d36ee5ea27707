# A copy of the placed sf_bank with one entry macro turned back to R0, its pins away from its pair
read_db build/sf_bank/place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {g_pair?1?.u_slice.g_ram?0?.*} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
file mkdir build/sf_bank/cases
write_db build/sf_bank/cases/turned_macro.odb
