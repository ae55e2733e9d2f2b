read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set port [$block findBTerm fab0_valid]
odb::dbBPin_destroy [lindex [$port getBPins] 0]
set pin [odb::dbBPin_create $port]
set die [$block getDieArea]
set middle [expr {[$die xMax] / 2}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] $middle [expr {[$die yMax] - 24}] [expr {$middle + 24}] [$die yMax]
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL"} {
    $scan_input disconnect
    break
  }
}

write_db $::env(SPOILED_DB)
