read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# PINS BY EDGE
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    set edge [expr {
      [$box xMin] <= [$die xMin] ? "west" :
      [$box xMax] >= [$die xMax] ? "east" :
      [$box yMin] <= [$die yMin] ? "south" : "north"}]
    lappend rows [list $edge $x $y [$layer getName] [$bterm getName]]
  }
}

# NEIGHBOUR ORDER
# The fabric (west) and the mapper (east) read their pins from south to north, other edges from west to east.
set output [open $::env(PIN_ORDER_FILE) w]
puts $output "edge,x_um,y_um,layer,pin"
foreach edge {west east south north} {
  set key [expr {$edge in {west east} ? 2 : 1}]
  foreach row [lsort -real -index $key [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge x y layer name
    puts $output [format "%s,%.3f,%.3f,%s,%s" $edge $x $y $layer $name]
  }
}
close $output

set north [llength [lsearch -all -index 0 $rows north]]
if {$north > 0} {
  error "$north pins on the north edge, which must have none"
}
