set step $::env(SDC_VIEW_STEP)

# TIMING OF ONE VIEW
# The view is read alone, as an integrator reads it, on the flow's SS libraries: the derates, clock propagation and
# port budgets must all come from the file. The reports keep the sign-off command's format and units, so that both
# sides go through the same reader.
if {$step eq "time"} {
  source flow/common.tcl
  read_db $::env(SDC_VIEW_DB)
  read_spef $::env(SDC_VIEW_SPEF)
  set ::clock_tree_built 1
  read_constraints $::env(SDC_VIEW_FILE)

  set out $::env(SDC_VIEW_OUT)
  set_cmd_units -time ns
  foreach {delay name} {max setup min hold} {
    report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
      -digits 6 > $out/$name.part
  }

  # Every endpoint of each check with its slack (ns), listed as the sign-off command lists them, so that a register
  # that the view leaves unclocked, or a port budget counted from another register, is seen where it holds no
  # group's worst path.
  set handle [open $out/endpoints.part w]
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000] {
      set slack [format %.6f [expr {[$end slack] * 1e9}]]
      puts $handle [join [list $delay [$end check_role] [get_full_name [$end pin]] $slack] \t]
    }
  }
  close $handle

  file rename -force $out/endpoints.part $out/endpoints.txt
  file rename -force $out/hold.part $out/hold.rpt
  file rename -force $out/setup.part $out/setup.rpt
  exit
}

# COMPARISON
proc fail {message} {
  puts "FAIL sdc views: $message"
  exit 1
}

# Worst slack (ps) of every path group in a report, with the start and end point of that path. Any line that
# mentions a slack must be read, or the report is refused.
proc worst_paths {file} {
  if {![file exists $file]} {
    return -code error "no report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set worst [dict create]
  set group ""
  set start ""
  set end ""
  foreach line [split $text \n] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^Path Group: (.+?)\s*$} $line -> group
    if {![string match *slack* $line]} {
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      return -code error "$file: cannot read \"[string trim $line]\""
    }
    if {$group eq ""} {
      return -code error "$file: slack before any path group"
    }
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack $start $end]
    }
  }
  if {![dict size $worst]} {
    return -code error "$file: no path group"
  }
  return $worst
}

# The endpoints of each delay and check role: the view's own list, or the rows of the sign-off command's table.
proc endpoints {file} {
  if {![file exists $file]} {
    return -code error "no endpoint list $file"
  }
  set found [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[file extension $file] eq ".tsv"} {
      if {[lindex $fields 0] ne "slack"} {
        continue
      }
      lassign $fields - delay role - slack pin
    } else {
      lassign $fields delay role pin slack
    }
    if {![string is double -strict $slack]} {
      return -code error "$file: cannot read \"$line\""
    }
    set key "$delay [string map {{ } _} $role]"
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $found $key $pin] || $slack < [dict get $found $key $pin]} {
      dict set found $key $pin $slack
    }
  }
  close $handle
  if {![dict size $found]} {
    return -code error "$file: no endpoint"
  }
  return $found
}

set tolerance $::env(SDC_VIEW_TOLERANCE_PS)
set checks $::env(SDC_VIEW_CHECKS)
set reference $::env(SDC_VIEW_REFERENCE)
set misses {}
set rows {}
set endpoint_rows {}
foreach mode $::env(SDC_VIEW_MODES) {
  if {[catch {endpoints $checks/$mode/endpoints.txt} view]} {
    lappend misses "$mode endpoints: $view"
  } elseif {[catch {endpoints $reference/timing/$mode/SS/sta.tsv} signoff]} {
    lappend misses "$mode endpoints: $signoff"
  } else {
    foreach key [lsort -unique [concat [dict keys $signoff] [dict keys $view]]] {
      set view_pins [expr {[dict exists $view $key] ? [dict get $view $key] : {}}]
      set signoff_pins [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : {}}]
      set only_view [lsort [dict keys [dict remove $view_pins {*}[dict keys $signoff_pins]]]]
      set only_signoff [lsort [dict keys [dict remove $signoff_pins {*}[dict keys $view_pins]]]]
      if {[llength $only_view] || [llength $only_signoff]} {
        lappend misses "$mode $key: [llength $only_view] endpoints in the view only ([join [lrange $only_view 0 2] {, }]),\
          [llength $only_signoff] in the sign-off STA only ([join [lrange $only_signoff 0 2] {, }])"
      }
      set apart 0
      set largest 0.0
      set largest_pin ""
      dict for {pin slack} $signoff_pins {
        if {![dict exists $view_pins $pin]} {
          continue
        }
        set difference [expr {[dict get $view_pins $pin] - $slack}]
        if {abs($difference) > $tolerance} {
          incr apart
        }
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_pin $pin
        }
      }
      lappend endpoint_rows [list $mode {*}$key [dict size $view_pins] [dict size $signoff_pins] $apart $largest]
      if {$apart} {
        lappend misses [format "%s %s: %d endpoints more than %s ps from the sign-off STA, largest %+.1f ps at %s" $mode \
          $key $apart $tolerance $largest $largest_pin]
      }
    }
  }

  foreach check {setup hold} {
    if {[catch {worst_paths $checks/$mode/$check.rpt} view]} {
      lappend misses "$mode $check: $view"
      continue
    }
    if {[catch {worst_paths $reference/timing/$mode/SS/$check.rpt} signoff]} {
      lappend misses "$mode $check: $signoff"
      continue
    }
    foreach group [lsort -unique [concat [dict keys $signoff] [dict keys $view]]] {
      if {![dict exists $view $group]} {
        lappend misses "$mode $group $check: no path in the view"
        continue
      }
      if {![dict exists $signoff $group]} {
        lappend misses "$mode $group $check: no path in the sign-off STA"
        continue
      }
      lassign [dict get $view $group] view_slack view_start view_end
      lassign [dict get $signoff $group] signoff_slack signoff_start signoff_end
      set difference [expr {$view_slack - $signoff_slack}]
      lappend rows [list $mode $group $check $view_slack $signoff_slack $difference]
      if {abs($difference) > $tolerance} {
        lappend misses [format "%s %s %s: view %.1f ps (%s to %s), sign-off %.1f ps (%s to %s)" $mode $group $check \
          $view_slack $view_start $view_end $signoff_slack $signoff_start $signoff_end]
      }
    }
  }
}

# REPORT
puts [format "%-8s %-11s %-6s %10s %12s %12s" mode group check "view ps" "sign-off ps" "difference"]
foreach row $rows {
  puts [format "%-8s %-11s %-6s %10.1f %12.1f %+12.1f" {*}$row]
}
puts ""
puts [format "%-8s %-5s %-13s %10s %10s %8s %12s" mode delay role "view" "sign-off" "apart" "largest ps"]
foreach row $endpoint_rows {
  puts [format "%-8s %-5s %-13s %10d %10d %8d %+12.1f" {*}$row]
}
foreach row $rows {
  lassign $row mode group check view_slack signoff_slack difference
  puts [format "FIGURE sdc_view %s %s %s view %.1f ps sign-off %.1f ps difference %.1f ps" $mode [string map {{ } _} $group] \
    $check $view_slack $signoff_slack $difference]
}

if {![llength $rows]} {
  lappend misses "no path group compared"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "  $miss"
  }
  fail "[llength $misses] checks missing, on other endpoints or more than $tolerance ps from the sign-off STA at SS"
}
puts "PASS sdc views: [join $::env(SDC_VIEW_MODES) {, }] time the endpoints of the sign-off STA at SS, each endpoint and\
  path group within $tolerance ps"
