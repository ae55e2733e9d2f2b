source [file dirname [info script]]/hold_endpoints.tcl

set report [lindex $argv 0]
set slacks [dict create]
foreach file [lrange $argv 1 end] {
  if {![regexp {hold_slack_(tree|global_route|final)_(functional|shift)\.txt$} $file match stage view]} {
    error "hold shift: cannot read a stage and view from $file"
  }
  set handle [open $file]
  gets $handle
  set endpoints [dict create]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4} {
      error "hold shift: $file: cannot read \"$line\""
    }
    lassign $fields pin class hold setup
    foreach value [list $hold $setup] {
      if {$value ne "-" && ![string is double -strict $value]} {
        error "hold shift: $file: cannot read \"$line\""
      }
    }
    dict set endpoints $pin [list $class $hold $setup]
  }
  close $handle
  if {![dict size $endpoints]} {
    error "hold shift: $file holds no endpoint"
  }
  dict set slacks $stage,$view $endpoints
}
foreach view {functional shift} {
  foreach stage {tree global_route final} {
    if {![dict exists $slacks $stage,$view]} {
      error "hold shift: no slack file for $stage in the $view view"
    }
  }
}

# STATISTICS
# A tail point is the shift that the given share of endpoints keeps above, by nearest rank, so the 99.9% point of a
# class of fewer than 1,000 endpoints is its worst.
proc tail_point {sorted share} {
  set index [expr {int(ceil([llength $sorted] * (1.0 - $share))) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc median {sorted} {
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc ordered_classes {classes} {
  set known [lmap class $::hold_classes {expr {$class in $classes ? $class : [continue]}}]
  return [concat $known [lmap class [lsort $classes] {expr {$class in $known ? [continue] : $class}}]]
}

set handle [open $report.part w]
puts $handle "hold slack shift at FF, final layout (final.odb, final.spef) less the stage, per endpoint, in ps"
puts $handle "negative is slack lost; 99% and 99.9% are the shifts that that share of endpoints keeps above"

# SHIFT BY CLASS
# The endpoints under 25 ps at a stage are those that a repair lifts to its margin or leaves near it. The wider
# population takes in endpoints far above any margin, whose shift no repair at that stage acts on.
set limits {25 40}
set margins [dict create]
foreach view {functional shift} {
  set final [dict get $slacks final,$view]
  foreach stage {tree global_route} {
    set earlier [dict get $slacks $stage,$view]
    set shifts [dict create]
    set unmatched 0
    dict for {pin entry} $earlier {
      lassign $entry class hold
      if {$hold eq "-"} {
        continue
      }
      if {![dict exists $final $pin] || [lindex [dict get $final $pin] 1] eq "-"} {
        incr unmatched
        continue
      }
      set shift [expr {[lindex [dict get $final $pin] 1] - $hold}]
      dict lappend shifts "$class,all" $shift
      foreach limit $::limits {
        if {$hold < $limit} {
          dict lappend shifts "$class,$limit" $shift
        }
      }
    }
    if {![dict size $shifts]} {
      error "hold shift: no endpoint of the $stage stage in the $view view is found on the final layout"
    }
    set classes [ordered_classes [lsort -unique [lmap key [dict keys $shifts] {lindex [split $key ,] 0}]]]
    puts $handle "\n$view view, from the $stage stage ($unmatched endpoints of the stage not timed on the final layout)"
    puts $handle [format "%-20s %-9s %7s %8s %8s %8s %8s" class endpoints count median 99% 99.9% worst]
    foreach class $classes {
      foreach population [concat all $::limits] {
        set label [expr {$population eq "all" ? "all" : "< $population ps"}]
        if {![dict exists $shifts $class,$population]} {
          puts $handle [format "%-20s %-9s %7d" $class $label 0]
          continue
        }
        set sorted [lsort -real [dict get $shifts $class,$population]]
        puts $handle [format "%-20s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $class $label [llength $sorted] [median $sorted] \
          [tail_point $sorted 0.99] [tail_point $sorted 0.999] [lindex $sorted 0]]
        if {$population ne "all"} {
          dict set margins $population,$class,$stage,$view [expr {max(0, int(ceil(-[tail_point $sorted 0.999])))}]
        }
      }
    }
  }
}

# MARGINS
set repairs {tree,functional tree,shift global_route,functional global_route,shift}
set classes [ordered_classes [lsort -unique [lmap key [dict keys $margins] {lindex [split $key ,] 1}]]]
foreach limit $::limits {
  puts $handle "\nhold margin per repair that covers the 99.9% shift of the endpoints under $limit ps at its stage, whole ps"
  puts $handle [format "%-20s %12s %12s %12s %12s" class tree/func tree/shift route/func route/shift]
  foreach class $classes {
    set line [format %-20s $class]
    foreach repair $repairs {
      set key $limit,$class,$repair
      append line [format " %12s" [expr {[dict exists $margins $key] ? [dict get $margins $key] : "-"}]]
    }
    puts $handle $line
  }
}

# SETUP ROOM
puts $handle "\nsetup slack at SS on the final layout, in ps"
puts $handle [format "%-20s %-10s %7s %8s %8s" class view count worst 1%]
foreach view {functional shift} {
  set setups [dict create]
  dict for {pin entry} [dict get $slacks final,$view] {
    lassign $entry class hold setup
    if {$setup ne "-"} {
      dict lappend setups $class $setup
    }
  }
  if {![dict size $setups]} {
    error "hold shift: no setup slack on the final layout in the $view view"
  }
  foreach class [ordered_classes [dict keys $setups]] {
    set sorted [lsort -real [dict get $setups $class]]
    puts $handle [format "%-20s %-10s %7d %8.1f %8.1f" $class $view [llength $sorted] [lindex $sorted 0] \
      [tail_point $sorted 0.99]]
  }
}
close $handle
file rename -force $report.part $report
