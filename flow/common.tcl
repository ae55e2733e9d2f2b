set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vt_flavors {L SL R}
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2111*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/$::env(MACRO_MASTER).lib

proc read_physical_libraries {} {
  global platform vt_flavors
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$::env(MACRO_MASTER).lef
}

# Reads the mode's constraints and stops on any warning, so that a name that matches nothing fails the stage.
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_original
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_original $id $message
    lappend ::constraint_warnings "STA-$id $message"
  }
  set ::constraint_warnings {}
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_original ::sta::sta_warn
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  if {[llength $::constraint_warnings]} {
    error "$sdc: [llength $::constraint_warnings] constraints warned, first: [lindex $::constraint_warnings 0]"
  }
}

# Every endpoint must be constrained and every register clocked. The multiple-clock test is left out: its trace of
# the clock network ignores case analysis, so it counts clk_shift on every register behind a clock switch.
proc check_constraints {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup is not clean"
  }
}

proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  check_power_grid -net VDD -floorplanning
  check_power_grid -net VSS -floorplanning
}

proc write_report {name args} {
  file mkdir $::env(BUILD)/reports
  close [open $::env(BUILD)/reports/$name w]
  foreach command $args {
    tee -file $::env(BUILD)/reports/$name -append -quiet $command
  }
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
      lappend found $inst
    }
  }
  return $found
}

# Cells that repair leaves alone, and the platform's wire parasitics, once a design is loaded. The list holds the
# hold cells (HB*xp67) too, which only a hold repair call takes.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* SDFL* DHL* DLL*}
proc prepare_design {} {
  set_dont_use $::dont_use_cells
  source $::platform/setRC.tcl
}

# HOLD REPAIR
# The resizer's hold repair inserts a single cell type per call, the buffer with the most delay per area at the fast
# corner among those that it may use, in the least leaky Vt, and only where the setup slack covers that cell's delay.
# Each call is therefore offered one cell alone. Every other buffer is don't-use while it runs, and the stage's list
# is restored after it, so that slew, fanout and setup repair never take a hold cell.
proc repair_hold_with {cell margin {ram_margin ""}} {
  set buffers [lmap lib_cell [get_lib_cells *] {expr {[get_property $lib_cell is_buffer] ? $lib_cell : [continue]}}]
  set_dont_use $buffers
  unset_dont_use [get_lib_cells */$cell]
  raise_ram_hold_uncertainty [expr {$ram_margin eq "" ? 0 : max(0, $ram_margin - $margin)}]
  set failed [catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]
  raise_ram_hold_uncertainty 0
  unset_dont_use $buffers
  set_dont_use $::dont_use_cells
  if {$failed} {
    error $message
  }
}

# RAM inputs lose more hold slack after the tree stage than the flops' inputs (run hold_02), while the resizer takes
# one margin a call. So the RAMs' clock pins carry the difference on top of the constraints' hold uncertainty while a
# repair runs, and the constraints' own figure again after it.
proc raise_ram_hold_uncertainty {extra} {
  set handle [open sdc/dcr_bank_common.sdc]
  set constraints [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -hold (\S+) \[all_clocks\]} $constraints match uncertainty]} {
    error "no hold uncertainty for all clocks in sdc/dcr_bank_common.sdc"
  }
  set pins [get_pins [concat {*}[lmap inst [macro_instances] {list [$inst getName]/wclk [$inst getName]/rclk}]]]
  if {[llength $pins] != 2 * [llength [macro_instances]] || ![llength $pins]} {
    error "RAM clock pins: found [llength $pins] for [llength [macro_instances]] RAMs"
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $pins
}

# The shift view takes the kit's hold cells, largest first. Each call repairs to the margin less the delay of the next
# smaller cell at FF into its own input, so that a long miss takes HB4xp67 and what is left of it at most one smaller
# cell. This view times the functional paths as well, on the 10 ns shift period, so its cells can take setup room
# from a core path. A setup margin cannot single those paths out, since the chain ends at the scan ports have less
# setup room in this view than any core path, so functional setup is left to the repair at global route.
proc repair_shift_hold {margin ram_margin} {
  foreach {cell short} {HB4xp67_ASAP7_75t_R 29 HB3xp67_ASAP7_75t_R 21 HB2xp67_ASAP7_75t_R 13 HB1xp67_ASAP7_75t_R 0} {
    repair_hold_with $cell [expr {$margin - $short}] [expr {$ram_margin - $short}]
  }
}

# Hold cells by type, for the stage reports.
proc hold_cell_usage {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  return [lmap {master count} [lsort -stride 2 -index 0 $counts] {format "%-22s %6d" $master $count}]
}

# Endpoints still short of the margin after repair, at either corner, with their worst setup slack. A miss whose setup
# slack is below the hold cell's delay at SS was left for want of setup room, which the resizer does not report.
proc write_hold_left_report {name margin} {
  set ends {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.05}]] {
      lappend ends [list [sta::time_sta_ui [$path slack]] $scene [$path pin]]
    }
  }
  # A search frees the paths of the one before, so setup is looked up only once the hold ends are listed.
  set rows {}
  set misses 0
  foreach end $ends {
    lassign $end hold scene pin
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set setup [expr {$setup eq "" ? "-" : [format %.1f [sta::time_sta_ui [$setup slack]]]}]
    incr misses [expr {$hold < 0}]
    lappend rows [list $hold $scene $setup [get_full_name $pin]]
  }
  set handle [open $::env(BUILD)/reports/$name w]
  puts $handle [join [hold_cell_usage] \n]
  puts $handle "[llength $rows] endpoints under the $margin ps margin, $misses of them missing hold"
  foreach row [lsort -real -index 0 $rows] {
    puts $handle [format "hold %7.1f ps %-4s  setup %8s ps  %s" {*}$row]
  }
  close $handle
}

proc load_stage {stage} {
  read_db $::env(BUILD)/$stage.odb
  prepare_design
  read_constraints $::env(SDC)
}

# CORNERS
# The slow libraries come from the common setup and the fast ones join them here, one scene each, so that setup and
# hold are judged and repaired against both at once. The RAM has a typical view only, which serves both scenes.
proc define_scenes {} {
  global lib_dir vt_flavors
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2201*.lib* $lib_dir/asap7sc7p5t_${group}_${vt}VT_FF_nldm_2111*.lib*] {
        read_liberty $lib
      }
    }
  }
  define_scene slow -mode default -liberty [lmap lib [get_libs {*_SS_* fakeregfile*}] {get_name $lib}]
  define_scene fast -mode default -liberty [lmap lib [get_libs {*_FF_* fakeregfile*}] {get_name $lib}]
}

# Worst and total slack per clock, scene and check.
proc write_slack_report {name} {
  set handle [open $::env(BUILD)/reports/$name w]
  foreach scene {slow fast} {
    foreach delay {max min} {
      foreach clock {clk_core clk_ts pclk clk_shift} {
        set worst [lindex [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay] 0]
        set worst [expr {$worst eq "" ? 0.0 : [$worst slack]}]
        set total 0.0
        foreach path [find_timing_paths -path_group $clock -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [$path slack]}]
        }
        puts $handle [format "%-5s %-4s %-10s wns %8.1f ps  tns %10.1f ps" $scene $delay $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
      }
    }
  }
  close $handle
}

# Endpoints that miss a check (min or max) in either scene.
proc missing_endpoints {delay} {
  set count 0
  foreach scene {slow fast} {
    incr count [llength [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  return $count
}

# EXTRACTION
# The technology LEF gives the cuts no resistance, so they take the platform's estimation figures (kohm) as ohm.
# The kit has one set of extraction rules, so both scenes read the same parasitics.
proc extract_routed_parasitics {spef} {
  foreach {layer kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# CLOCK SLEW
# Clock nets driven by a clock buffer or clock gate whose worst pin slew, over the loaded scenes, exceeds limit_ps.
# Kind "leaf" takes only nets that reach a register's or a RAM's clock pin, "trunk" only buffer-driven nets that
# don't, and "all" both. A net of one or two sinks (a RAM's two clock pins) gains nothing from a split.
proc slow_clock_nets {limit_ps {kind all}} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] < 4} {
      continue
    }
    set leaf [is_leaf_net $net]
    if {($kind eq "leaf" && !$leaf) || ($kind eq "trunk" && $leaf)} {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getMaster]
    if {![string match BUF* [$driver getName]] && !($leaf && [string match ICG* [$driver getName]])} {
      continue
    }
    set worst [clock_net_slew $net]
    if {$worst > $limit_ps} {
      lappend found $net
      puts "clock net [$net getName]: worst pin slew [format %.1f $worst] ps, [llength [$net getITerms]] pins"
    }
  }
  return $found
}

# The driver's own output pin counts too: sign-off judges every clock pin.
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Worst pin slew of every clock net that a buffer or gate drives, sorted, for the stage reports.
proc write_clock_slew_report {name} {
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [$iterm isInputSignal]
    }
    lappend rows [list [clock_net_slew $net] $sinks [$net getName]]
  }
  set handle [open $::env(BUILD)/reports/$name w]
  puts $handle "worst pin slew over the loaded scenes, per clock net, worst first"
  foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $handle [format "%7.1f ps %5d sinks  %s" {*}$row]
  }
  close $handle
}

# A slow clock net is split in two: its sinks are parted into two clusters (two-means, started from the two sinks
# farthest apart along the axis on which they spread farther), and a copy of its driver, on the same inputs, takes the
# cluster farther from the driver and stands at that cluster's centre, so that both halves keep the depth of the tree
# and each covers only its own cluster. A trunk buffer's copy stands halfway between the driver and that centre
# instead, so that the net above does not carry the whole distance: in a trial from signoff_11's placement, a copy at
# its one far sink's centre took the core tree's first net from 50 to 72 ps on the M5 estimate.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set trunk [is_trunk_net $net]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set clusters [list {} {}]
    foreach sink $sorted {
      lassign $sink iterm x y
      set distances [lmap centre $centres {
        expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}
      }]
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset clusters $side [concat [lindex $clusters $side] [list $sink]]
    }
    set moved [lmap cluster $clusters {
      list [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster])}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double([llength $cluster])}]
    }]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set distances [lmap centre $centres {
    expr {hypot($driver_x - [lindex $centre 0], $driver_y - [lindex $centre 1])}
  }]
  set far [lindex $clusters [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]]
  set copy_name [$driver getName]_split
  while {[$block findInst $copy_name] ne "NULL"} {
    append copy_name _split
  }
  set net_name [$net getName]_split
  while {[$block findNet $net_name] ne "NULL"} {
    append net_name _split
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set split_net [odb::dbNet_create $block $net_name]
  $split_net setSigType CLOCK
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $split_net
    } else {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
  }
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $split_net
    incr sum_x $x
    incr sum_y $y
  }
  set copy_x [expr {$sum_x / [llength $far]}]
  set copy_y [expr {$sum_y / [llength $far]}]
  if {$trunk} {
    set copy_x [expr {($copy_x + $driver_x) / 2}]
    set copy_y [expr {($copy_y + $driver_y) / 2}]
  }
  $copy setLocation $copy_x $copy_y
  $copy setPlacementStatus PLACED
  puts "split [$net getName]: [llength $far] of [llength $sinks] sinks moved to [$copy getName]"
  return $split_net
}

# A slow clock net is mended at its driver. A net that drives clock buffers alone (the trunk) has its buffer sized up
# in place, one size at a time while the net stays over the limit on the session's parasitics, and is split only once
# the buffer has no larger size: a split loads the net above with a second buffer, and at the tree stage such splits
# climbed the core tree round by round to its first buffer, whose copy then needed a repeater on the root wire
# (signoff_11: 362.6 ps of insertion at SS after the tree against 350 ps). Any other net (registers, gates or RAMs
# below it) is split. A trunk net is split only while it stays over split_limit_ps (by default the limit itself), and
# never when a gate drives its buffer: nothing mends the root gate's wire once a copy loads it (trial clock1d:
# 81.7 ps at the first buffers after a split of the core tree's first net). Returns what was done: split, sized,
# split after sizing, or nothing.
set ::clock_trunk_sizes {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc mend_clock_net {net limit_ps {split_limit_ps ""}} {
  if {$split_limit_ps eq ""} {
    set split_limit_ps $limit_ps
  }
  if {![is_trunk_net $net]} {
    split_clock_net $net
    return split
  }
  set driver [[$net getFirstOutput] getInst]
  set size [lsearch -exact $::clock_trunk_sizes [[$driver getMaster] getName]]
  set done ""
  while {$size >= 0 && $size < [llength $::clock_trunk_sizes] - 1 && [clock_net_slew $net] > $limit_ps} {
    incr size
    $driver swapMaster [[ord::get_db] findMaster [lindex $::clock_trunk_sizes $size]]
    puts "sized [$driver getName] up to [lindex $::clock_trunk_sizes $size]: worst pin slew [format %.1f [clock_net_slew $net]] ps"
    set done sized
  }
  set fed_by_buffer 0
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set feeder [[$input getNet] getFirstOutput]
    set fed_by_buffer [expr {$feeder ne "NULL" && [string match BUF* [[[$feeder getInst] getMaster] getName]]}]
  }
  if {$fed_by_buffer && [clock_net_slew $net] > $split_limit_ps} {
    split_clock_net $net
    return [expr {$done eq "" ? "split" : "split after sizing"}]
  }
  if {[clock_net_slew $net] > $limit_ps} {
    puts "clock net [$net getName] left at [format %.1f [clock_net_slew $net]] ps as [[$driver getMaster] getName]"
  }
  return $done
}

proc is_trunk_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      return 1
    }
  }
  return 0
}
