source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN CELLS
# Every plain flop outside the clock controllers becomes a scan flop. Flops with asynchronous reset have no scan twin.
proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [$driver getInst]
    foreach {pattern domain} {*u_occ_core* core *u_occ_ts* ts *u_pclk_mux* pclk} {
      if {[string match $pattern [$source getName]]} {
        return $domain
      }
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master [$source getName]"
    }
  }
}

# The scan flop has more pins than the plain one, which odb will not swap, so the flop is made anew under its name.
proc replace_flop {inst master} {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  return $inst
}

set scan_master [$db findMaster $::env(SCAN_CELL)]
set flops [dict create core {} ts {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]] || [excluded [$inst getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from $domain"
  }
  dict lappend flops $domain [replace_flop $inst $scan_master]
}

# CHAIN COUNTS
# Chains are shared out by each domain's flop count and never mix domains.
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set counts {}
dict for {domain members} $flops {
  dict set counts $domain [expr {max(1, round($::env(SCAN_CHAINS) * [llength $members] / double($total)))}]
}
set spare [expr {$::env(SCAN_CHAINS) - [tcl::mathop::+ {*}[dict values $counts]]}]
dict incr counts core $spare

# RAM WRITES IN SHIFT
# While the chains shift, the RAMs' write enables and addresses come from scan flops that hold shifted data, so a RAM
# would take random writes, and a write and a read of one row on the same edge. Each write enable is gated with the
# inverted scan_en, so that no RAM is written in shift. With scan_en at 0, as in every other mode, the gate passes
# the enable unchanged, so the functional netlist is the same.
set inverter_master [$db findMaster $::env(SCAN_RAM_INVERTER)]
set and_master [$db findMaster $::env(SCAN_RAM_GATE)]
set shift_n [odb::dbNet_create $block scan_en_n]
set inverter [odb::dbInst_create $block $inverter_master scan_en_inv]
[$inverter findITerm A] connect [[$block findBTerm scan_en] getNet]
[$inverter findITerm Y] connect $shift_n
foreach inst [macro_instances] {
  set tag [string map {. _} [$inst getName]]
  set enable [$inst findITerm wen_in]
  set functional [$enable getNet]
  set gated [odb::dbNet_create $block ${tag}_wen_shift_gated]
  set gate [odb::dbInst_create $block $and_master ${tag}_wen_shift_gate]
  $enable disconnect
  [$gate findITerm A] connect $functional
  [$gate findITerm B] connect $shift_n
  [$gate findITerm Y] connect $gated
  $enable connect $gated
}

# LOCATIONS
# A quick initial placement gives each flop a location to order the chains by. The placement stage starts from it.
global_placement -skip_nesterov_place

proc location {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}

proc sort_by {axis insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [location $inst $axis] [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

# ORDER
# A domain's flops are cut into vertical slabs of equal count, one a chain. Each chain runs up the slab's west half
# and down its east half, so that both ends come back to the south edge where the scan ports are.
set chains {}
dict for {domain members} $flops {
  set count [dict get $counts $domain]
  set by_x [sort_by x $members]
  set size [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set slab [lrange $by_x [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $slab] / 2}]
    set order [concat [sort_by y [lrange $slab 0 [expr {$half - 1}]]] [lreverse [sort_by y [lrange $slab $half end]]]]

    # A chain must not end on a synchronizer's first stage, whose output would then leave the block.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *sync_stage1* [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    lappend chains [list $domain $order]
  }
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
set report [open $::env(BUILD)/reports/scan_chains.rpt w]
foreach chain $chains {
  lassign $chain domain order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  $port disconnect
  $port connect $previous
  puts $report [format "chain %2d %-4s %5d %s %s" $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report

# CLOCK GATES' TEST ENABLE
# A clock gate that stands in for a hold mux (a load gate) comes from the RTL with its test enable tied low, and takes
# scan_en here, so that every flop behind it shifts in scan shift as the other scan flops do. Its tie cell goes. The
# clock controllers' gates and the configuration gate keep the test enables that the RTL gives them.
set load_gates 0
set report [open $::env(BUILD)/reports/scan_gates.rpt w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set tie [[$net getFirstOutput] getInst]
  if {![string match TIELO* [[$tie getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts $report "[$inst getName] SE scan_en"
  incr load_gates
}
puts $report "load gates on scan_en: $load_gates"
close $report
if {!$load_gates} {
  error "no clock gate with a tied-low test enable: the RTL's load gates are missing"
}
puts "load gates on scan_en: $load_gates"

# Tie cells left without a load after the scan outputs moved are removed.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

global_connect
write_db $::env(BUILD)/scan.odb
