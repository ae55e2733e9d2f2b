proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# LINKS AND CLOCK ARRIVALS
# Arrivals are read at FF, the earlier of the two scenes, in the functional view that this session holds. On the same
# wire estimate the shift view's arrivals differ from these by a constant per tree. The query reads the last timing
# update and starts none, so one is forced here.
find_timing_paths -path_delay min -scenes fast
set successor [dict create]
set flop [dict create]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  set source [scan_source $scan_input]
  if {$source ne "" && [[$source getMaster] isSequential]} {
    dict set successor [$source getName] $inst
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise min]
  if {$path eq "NULL"} {
    error "scan flop [$inst getName] has no clock arrival"
  }
  lassign [$inst getLocation] x y
  dict set flop $inst [list [sta::time_sta_ui [$path arrival]] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set handle [open $::env(BUILD)/reports/scan_chains.rpt]
set chain_lines [split [string trim [read $handle]] \n]
close $handle
set old_nets {}
set links_before 0
set links_after 0
proc clock_net_changes {insts} {
  set nets [lmap inst $insts {[[$inst findITerm CLK] getNet] getName}]
  return [llength [lmap a [lrange $nets 0 end-1] b [lrange $nets 1 end] {expr {$a ne $b ? 1 : [continue]}}]]
}

# A link costs the time by which its capture clock follows its launch clock, plus 0.02 ps per um of wire, so that a
# net moves only where it saves at least 1 ps of late clock per 50 um of scan wire added.
set wire_weight 0.02
proc link_cost {from to} {
  lassign [dict get $::flop $from] arrival_from x_from y_from
  lassign [dict get $::flop $to] arrival_to x_to y_to
  return [expr {max(0.0, $arrival_to - $arrival_from) + $::wire_weight * (abs($x_to - $x_from) + abs($y_to - $y_from))}]
}

# CHAIN ORDER
set net_reach 16
set report [open $::env(BUILD)/reports/scan_chains_tree.rpt w]
foreach line $chain_lines {
  lassign [regexp -all -inline {\S+} $line] - index domain length first last
  set order [list [$block findInst $first]]
  while {[dict exists $successor [[lindex $order end] getName]] && [llength $order] < $length} {
    lappend order [dict get $successor [[lindex $order end] getName]]
  }
  if {[llength $order] != $length || [[lindex $order end] getName] ne $last} {
    error "scan chain $index: traced [llength $order] flops to [[lindex $order end] getName], the report gives $length to $last"
  }

  # latest clock first within a net
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [lindex [dict get $flop $inst] 0] $inst]
  }
  set nets [lmap members [dict values $groups] {lmap member [lsort -real -decreasing -index 0 $members] {lindex $member 1}}]

  # Nets start in the order of their first flop along the chain. Each net but the two at the ends is then moved to
  # the place within net_reach places that lowers its links' cost most, until a pass moves none. A free sort by
  # arrival would cross the block back and forth and nearly double the scan wire.
  for {set pass 0} {$pass < 50} {incr pass} {
    set moved 0
    for {set i 1} {$i < [llength $nets] - 1} {incr i} {
      set net [lindex $nets $i]
      set rest [lreplace $nets $i $i]
      set saving [expr {[link_cost [lindex $rest $i-1 end] [lindex $net 0]] + [link_cost [lindex $net end] [lindex $rest $i 0]]
        - [link_cost [lindex $rest $i-1 end] [lindex $rest $i 0]]}]
      set best_gain 0.0
      set best_place 0
      for {set j [expr {max(1, $i - $net_reach)}]} {$j <= min([llength $rest] - 1, $i + $net_reach)} {incr j} {
        if {$j == $i} {
          continue
        }
        set gain [expr {$saving - [link_cost [lindex $rest $j-1 end] [lindex $net 0]]
          - [link_cost [lindex $net end] [lindex $rest $j 0]] + [link_cost [lindex $rest $j-1 end] [lindex $rest $j 0]]}]
        if {$gain > $best_gain + 1e-6} {
          set best_gain $gain
          set best_place $j
        }
      }
      if {$best_place} {
        set nets [linsert $rest $best_place $net]
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  set regrouped [concat {*}$nets]
  set tail [expr {[llength $regrouped] - 1}]
  while {$tail > 0 && [string match *sync_stage1* [[lindex $regrouped $tail] getName]]} {
    incr tail -1
  }
  set regrouped [concat [lreplace $regrouped $tail $tail] [list [lindex $regrouped $tail]]]
  incr links_before [clock_net_changes $order]
  incr links_after [clock_net_changes $regrouped]

  set head [[[lindex $order 0] findITerm SI] getNet]
  set out_driver [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
  if {$out_driver eq "NULL" || ![is_buffer [$out_driver getInst]]} {
    error "scan chain $index: scan_out\[$index\] has no port buffer"
  }
  set out_input [[$out_driver getInst] findITerm A]
  foreach iterm [concat [lmap inst [lrange $order 1 end] {$inst findITerm SI}] [list $out_input]] {
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  [[lindex $order 0] findITerm SI] disconnect
  set previous $head
  foreach inst $regrouped {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  $out_input connect $previous
  puts $report [format "chain %2d %-4s %5d %s %s" $index $domain $length [[lindex $regrouped 0] getName] \
    [[lindex $regrouped end] getName]]
}
close $report
puts "scan chains regrouped by clock net: $links_before links between clock nets before, $links_after after"

# Buffers that fed only a scan input before, and the scan stage's own nets, are left without a load and go.
set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[is_buffer $driver]} {
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    } else {
      if {[string match *_scan [$net getName]]} {
        [$net getFirstOutput] disconnect
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
puts "buffers left without a load and removed: $removed"
estimate_parasitics -placement
