source scripts/hold_endpoints.tcl

set build $::env(BUILD)
set stages {cts_tree cts test_hold global_route detail_route eco_func eco_shift final}
set stage_logs {cts_tree cts cts cts_repair test_hold test_hold global_route global_route detail_route detail_route
  eco_func eco_func eco_shift eco_shift final final}
set stage_views {cts_tree - cts functional test_hold shift global_route functional detail_route -
  eco_func functional eco_shift shift final -}

# From release 1.2 the shift view is repaired first, the functional tree-stage repair has a stage of its own, and the
# shift view is repaired again at global route.
if {[file exists $build/hold.odb]} {
  set stages {cts_tree cts test_hold hold global_route global_route_shift detail_route eco_func eco_shift final}
  dict set stage_logs hold hold
  dict set stage_logs global_route_shift global_route_shift
  dict set stage_views cts -
  dict set stage_views hold functional
  dict set stage_views global_route_shift shift
}

# A trial that stops before the final layout is counted up to its last stage (HOLD_CENSUS_LAST).
if {[info exists ::env(HOLD_CENSUS_LAST)] && $::env(HOLD_CENSUS_LAST) ne ""} {
  set end [lsearch $stages $::env(HOLD_CENSUS_LAST)]
  if {$end < 0} {
    error "hold census: $::env(HOLD_CENSUS_LAST) is not a stage of this build ([join $stages {, }])"
  }
  set stages [lrange $stages 0 $end]
}
set last [lindex $stages end]

# INPUTS
foreach stage $stages {
  foreach file [list $build/$stage.odb $build/logs/[dict get $stage_logs $stage].log] {
    if {![file readable $file]} {
      error "hold census: $file is missing"
    }
  }
}

# HOLD BUFFERS BY STAGE
# A buffer belongs to the first stage whose database holds its name, and every later database must hold it too.
set present [dict create]
foreach stage $stages {
  set database [odb::dbDatabase_create]
  odb::read_db $database $build/$stage.odb
  set block [[$database getChip] getBlock]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
      dict lappend present [$inst getName] $stage
    }
  }
  puts "$stage: [llength $names] hold buffers"
  if {$stage ne $last} {
    odb::dbDatabase_destroy $database
  }
}

set first_stage [dict create]
set inserted_count [dict create]
foreach stage $stages {
  dict set inserted_count $stage 0
}
set final_names {}
dict for {name found} $present {
  set first [lsearch $stages [lindex $found 0]]
  set expected [lrange $stages $first [expr {$first + [llength $found] - 1}]]
  if {$found ne $expected} {
    error "hold census: $name is in [join $found {, }] but missing from a stage in between, so the databases\
      are not one build's stages in order"
  }
  dict incr inserted_count [lindex $found 0]
  if {[lindex $found end] eq $last} {
    dict set first_stage $name [lindex $found 0]
    lappend final_names $name
  }
}

# Each stage's own log must report exactly as many insertions as first appear in its database. A log of an ECO that
# was not applied reports insertions that its database never kept.
foreach stage $stages {
  set handle [open $build/logs/[dict get $stage_logs $stage].log]
  set log [read $handle]
  close $handle
  set logged 0
  if {![regexp {ECO NOT APPLIED} $log]} {
    foreach {match count} [regexp -all -inline {Inserted (\d+) hold buffers} $log] {
      incr logged $count
    }
  }
  if {$logged != [dict get $inserted_count $stage]} {
    error "hold census: [dict get $inserted_count $stage] hold buffers first appear in $stage.odb, but its log\
      reports $logged inserted"
  }
}

# TRACE TO THE ENDPOINTS
# Forward from each hold buffer through every buffer, hold buffers included, to the pins that are not buffers. A
# buffer that reaches a logic gate is traced again through the logic to the endpoints behind it, since the repair
# often buffers a gate's input for the register that the gate feeds.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

proc buffer_sinks {inst through_logic} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $sink] || ($through_logic && [is_logic $sink])} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [list "[$sink getName]/[[$iterm getMTerm] getName]" [iterm_class $iterm]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list [$bterm getName] "output port"]
      }
    }
  }
  return $sinks
}

proc sink_class {sinks} {
  set classes [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
  return [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed ([join $classes { + }])"}]
}

set buffer_class [dict create]
set logic_class [dict create]
set buffered [dict create]
set buffered_through_logic [dict create]
set logic_pins [dict create]
foreach name $final_names {
  set inst [$block findInst $name]
  set sinks [buffer_sinks $inst 0]
  if {![llength $sinks]} {
    error "hold census: $name reaches no endpoint"
  }
  dict set buffer_class $name [sink_class $sinks]
  foreach sink $sinks {
    dict set buffered [lindex $sink 0] 1
    if {[lindex $sink 1] eq "logic input"} {
      lassign [split [lindex $sink 0] /] sink_name pin_name
      dict incr logic_pins "[[[$block findInst $sink_name] getMaster] getName]/$pin_name"
    }
  }
  if {"logic input" in [lmap sink $sinks {lindex $sink 1}]} {
    set sinks [buffer_sinks $inst 1]
    if {![llength $sinks]} {
      error "hold census: $name reaches no endpoint through its logic"
    }
    dict set logic_class $name [sink_class $sinks]
    foreach sink $sinks {
      dict set buffered_through_logic [lindex $sink 0] 1
    }
  }
}

# TABLES
set active_stages [lmap stage $stages {expr {[llength [lsearch -all [dict values $first_stage] $stage]] ? $stage : [continue]}}]
set cells [lsort -unique [lmap name $final_names {[[$block findInst $name] getMaster] getName}]]

set by_stage [dict create]
set by_cell [dict create]
set by_logic [dict create]
set by_served [dict create]
set served_class [dict create]
foreach name $final_names {
  set class [dict get $buffer_class $name]
  set stage [dict get $first_stage $name]
  dict incr by_stage "$class,$stage"
  dict incr by_cell "$class,[[[$block findInst $name] getMaster] getName]"
  if {[dict exists $logic_class $name]} {
    set class [dict get $logic_class $name]
    dict incr by_logic "$class,$stage"
  }
  dict set served_class $name $class
  dict incr by_served "$class,$stage"
}

proc count {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# The named classes in their own order, then the mixed ones.
proc table_rows {classes} {
  set classes [lsort -unique $classes]
  return [concat [lmap class $::hold_classes {expr {$class in $classes ? $class : [continue]}}] \
    [lmap class $classes {expr {$class in $::hold_classes ? [continue] : $class}}]]
}

proc write_table {handle title rows columns table} {
  set width [expr {max(24, [tcl::mathfunc::max {*}[lmap row $rows {string length $row}]])}]
  puts $handle "\n$title"
  puts $handle [format "%-${width}s %s %8s" class [join [lmap column $columns {format %17s $column}] " "] total]
  set column_total [dict create]
  foreach row $rows {
    set line [format "%-${width}s" $row]
    set total 0
    foreach column $columns {
      set value [count $table "$row,$column"]
      append line [format " %17d" $value]
      incr total $value
      dict incr column_total $column $value
    }
    puts $handle [format "%s %8d" $line $total]
  }
  set line [format "%-${width}s" total]
  set total 0
  foreach column $columns {
    append line [format " %17d" [count $column_total $column]]
    incr total [count $column_total $column]
  }
  puts $handle [format "%s %8d" $line $total]
  return $total
}

file mkdir $build/reports
set report $build/reports/hold_census.rpt
set handle [open $report.part w]
puts $handle "hold buffers in $last.odb: [llength $final_names]"
puts $handle "first appearance by stage (view of its repair), all hold buffers ever inserted and those in $last.odb:"
foreach stage $stages {
  set kept [llength [lsearch -all [dict values $first_stage] $stage]]
  puts $handle [format "  %-18s %-11s inserted %6d  in $last %6d" $stage [dict get $stage_views $stage] \
    [dict get $inserted_count $stage] $kept]
}
set rows [table_rows [dict values $buffer_class]]
set stage_total [write_table $handle "class of the pins reached through buffers x stage" $rows $active_stages $by_stage]
set cell_total [write_table $handle "class of the pins reached through buffers x cell type" $rows $cells $by_cell]
set logic_total [write_table $handle "buffers with a logic input among those pins, by the endpoints behind the logic,\
  x stage" [table_rows [dict values $logic_class]] $active_stages $by_logic]
set served_total [write_table $handle "every buffer by the endpoints that it serves, behind logic or not, x stage" \
  [table_rows [dict values $served_class]] $active_stages $by_served]

set logic_buffers [llength [lmap {name class} $buffer_class {expr {[string match "*logic input*" $class] ? 1 : [continue]}}]]
if {$stage_total != [llength $final_names] || $cell_total != [llength $final_names]
    || $served_total != [llength $final_names] || $logic_total != $logic_buffers} {
  close $handle
  error "hold census: the tables count $stage_total, $cell_total, $served_total and $logic_total buffers, $last.odb\
    holds [llength $final_names] with $logic_buffers on logic inputs"
}

# ENDPOINTS WITH A HOLD BUFFER
set endpoint_count [dict create]
set endpoint_buffered [dict create]
set endpoint_either [dict create]
foreach pin [endpoint_pins $block] {
  lassign $pin pin_name class
  dict incr endpoint_count $class
  if {[dict exists $buffered $pin_name]} {
    dict incr endpoint_buffered $class
  }
  if {[dict exists $buffered $pin_name] || [dict exists $buffered_through_logic $pin_name]} {
    dict incr endpoint_either $class
  }
}
puts $handle "\nendpoints per class, and those behind at least one hold buffer, through buffers alone and through logic"
puts $handle [format "%-24s %9s %9s %9s" class endpoints buffered "or logic"]
foreach class $hold_classes {
  if {[dict exists $endpoint_count $class]} {
    puts $handle [format "%-24s %9d %9d %9d" $class [dict get $endpoint_count $class] [count $endpoint_buffered $class] \
      [count $endpoint_either $class]]
  }
}
if {[dict size $logic_pins]} {
  puts $handle "\nlogic inputs reached from hold buffers, by cell and pin (not endpoints)"
  dict for {pin hits} $logic_pins {
    puts $handle [format "  %-40s %6d" $pin $hits]
  }
}
close $handle
file rename -force $report.part $report
puts "written $report"
