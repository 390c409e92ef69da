source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. scan_cells.tcl]
read_db $::env(WINDOW_ERRORS_START)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(WINDOW_ERRORS_REPORT) w]

proc note { text } {
  puts $::report $text
  flush $::report
  puts $text
}

proc save { step } {
  write_db $::env(RESULTS_DIR)/window_errors_$step.odb
  note "saved window_errors_$step.odb"
}

# MODES AND CORNERS
# Every mode at every corner in one session, as in the route ECO stage of the
# flow. The first mode takes the corners' own scenes.
set ::clock_tree_built 1
set scenes {}
foreach sdc $::env(ECO_MODE_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  foreach corner $::env(CORNERS) {
    if { [llength $scenes] < 2 * [llength $::env(CORNERS)] } {
      set scene $corner
    } else {
      set scene ${mode}_$corner
      define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    lappend scenes ${mode}_$corner $scene
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

# NAMES
# The netlist writes bus bits of instance names as plain brackets, and the
# database escapes them. Port nets keep plain brackets.
proc find_inst { name } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    set inst [$::block findInst $name]
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if { $net == "NULL" } {
    set net [$::block findNet $name]
  }
  return $net
}

# A dont_touch net of the 1.1 layout (scan enables, clock nets) is opened for
# the edit alone and keeps its flag.
proc join_pin { iterm net } {
  set flag [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $flag
}

proc leave_pin { iterm } {
  set net [$iterm getNet]
  set flag [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $flag
}

proc net_load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  expr { abs($ax - $bx) + abs($ay - $by) }
}

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# A clock tree is named by the clock ports that reach its root, so that the
# copies of a clock mux that the flow's repair made count as one tree.
proc root_ports { net depth } {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && $depth < 8 } {
    foreach iterm [signal_pins [$driver getInst] INPUT] {
      if { [$iterm getNet] != "NULL" } {
        lappend ports {*}[root_ports [$iterm getNet] [expr { $depth + 1 }]]
      }
    }
  }
  lsort -unique $ports
}

proc tree_of { inst } {
  global tree_cache
  set root [clock_root [clock_pin $inst]]
  set name [$root getName]
  if { ![info exists tree_cache($name)] } {
    set tree_cache($name) [join [root_ports $root 0] +]
  }
  return $tree_cache($name)
}

# The gates of the window compare: the fan-in of the D pin of the register
# that ends its longest path, up to registers and ports
proc fanin_cone { iterm } {
  set cone [dict create]
  set work [list [$iterm getNet]]
  while { [llength $work] } {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $cone [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    dict set cone [$inst getName] 1
    foreach input [signal_pins $inst INPUT] {
      if { [$input getNet] != "NULL" } {
        lappend work [$input getNet]
      }
    }
  }
  return $cone
}

# TIMING NEAR THE CHANGE
# Worst setup and hold slack at the D pins of the changed registers and through
# the window compare that the counter enables tap, in every scene.
proc near_change_slack { label } {
  set ends {}
  foreach name [concat $::patch_registers [list $::window_end]] {
    set inst [find_inst $name]
    if { $inst != "NULL" } {
      lappend ends [sta::db_to_sta_pin [$inst findITerm D]]
    }
  }
  set taps [lmap iterm $::tap_drivers { sta::db_to_sta_pin $iterm }]
  note [format "%-26s %-16s %9s %9s %9s %9s" "timing near the change" scene "reg setup" "reg hold" \
    "tap setup" "tap hold"]
  foreach {name scene} $::scenes {
    set figures {}
    foreach through [list 0 1] {
      foreach delay {max min} {
        if { $through && $taps == {} } {
          lappend figures "-"
          continue
        }
        set selector [expr { $through ? [list -through $taps] : [list -to $ends] }]
        set paths [find_timing_paths {*}$selector -path_delay $delay -scenes $scene -group_path_count 1]
        lappend figures [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
      }
    }
    note [format "%-26s %-16s %9s %9s %9s %9s" $label $name {*}$figures]
  }
  with_output_to_variable text {
    report_checks -to [sta::db_to_sta_pin [[find_inst $::window_end] findITerm D]] -path_delay max \
      -scenes [dict get $::scenes func_64g_slow] -fields {fanout capacitance} -digits 1
  }
  puts $::report "Path to $::window_end at func_64g_slow, $label"
  puts $::report $text
}

proc worst_slacks { label } {
  foreach {name scene} $::scenes {
    note [format "%-26s %-16s setup %8.1f hold %8.1f" $label $name [worst_slack -max -scene $scene] \
      [worst_slack -min -scene $scene]]
  }
}

# BEFORE
# The release 1.1 layout with the parasitics extracted at its final report
source $::env(WINDOW_ERRORS_PATCH)
set window_end {u_replay/in_flight_q[0]$_SDFF_PP0_}
set window_cone [fanin_cone [[find_inst $window_end] findITerm D]]

# A net of the window compare that a new gate reads is a tap, and that gate
# is placed beside the net's driver.
set tap_drivers {}
set tap_of [dict create]
foreach entry $patch_connections {
  lassign $entry inst_name pin net_name
  set net [find_net $net_name]
  if { $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [dict exists $window_cone [[$driver getInst] getName]] } {
    lappend tap_drivers $driver
    dict set tap_of $inst_name $driver
  }
}
set tap_drivers [lsort -unique $tap_drivers]
note "window compare: [dict size $window_cone] gates in the fan-in of $window_end,\
  [llength $tap_drivers] of their outputs tapped by [dict size $tap_of] new gates"
read_spef $::env(WINDOW_ERRORS_START)/6_final.spef
note "Release 1.1 layout [file normalize $::env(WINDOW_ERRORS_START)/6_final.odb], parasitics of its final report"
worst_slacks "1.1 extracted"
near_change_slack "1.1 extracted"

# Snapshot of every 1.1 cell and of every net's pins, to find what the change
# touches
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master($name) [[$inst getMaster] getName]
  set old_location($name) [$inst getLocation]
  set old_dont_touch($name) [$inst isDoNotTouch]
}
proc net_pins { net } {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set old_pins([$net getName]) [net_pins $net]
    set old_net_dont_touch([$net getName]) [$net isDoNotTouch]
  }
}

set cells_with_fillers [llength [$block getInsts]]
remove_fillers
set fillers [expr { $cells_with_fillers - [llength [$block getInsts]] }]
note "fillers removed: $fillers"
global_route -start_incremental

# The same layout on the estimates that the change is read on before its
# detailed route, as the baseline of those readings
foreach {parasitics label} {-placement "1.1 placement estimate" -global_routing "1.1 global route estimate"} {
  estimate_parasitics $parasitics
  worst_slacks $label
  near_change_slack $label
}

# NETLIST
# New cells and nets of the patch. A new register takes the scan twin of its
# master and the name that synthesis gave it, as every 1.1 register does.
set new_insts {}
set new_registers {}
foreach entry $patch_instances {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  set twin [scan_twin $master]
  if { $twin != "NULL" } {
    set master $twin
  }
  if { $master == "NULL" } {
    error "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    error "cannot create $name"
  }
  lappend new_insts $inst
  if { $twin != "NULL" } {
    lappend new_registers $inst
  }
}
foreach name $patch_nets {
  odb::dbNet_create $block $name
}
foreach entry $patch_connections {
  lassign $entry inst_name pin net_name
  set net [find_net $net_name]
  if { $net == "NULL" } {
    error "patch net $net_name not found"
  }
  join_pin [[find_inst $inst_name] findITerm $pin] $net
}

# Pins of 1.1 cells that the patch reconnects (the D pin behind each new
# AND-OR gate, and the loads of a 1.1 net that a new net replaces) move to the
# patch's nets. The nets that they leave are where the sweep starts.
set sweep {}
foreach entry $patch_reconnect {
  lassign $entry inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  lappend sweep [$iterm getNet]
  leave_pin $iterm
  join_pin $iterm [find_net $net_name]
}
global_connect
note "patch: [llength $patch_instances] cells ([llength $new_registers] registers), [llength $patch_nets] nets,\
  [llength $patch_reconnect] 1.1 pins reconnected"

# DEAD GATES
# A gate whose outputs drive nothing once those pins have moved is removed,
# and then the gates that fed only it. Registers, macros, clock cells and the
# tree are never swept.
set removed {}
while { [llength $sweep] } {
  set net [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if { [net_load_count $net] > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  set inputs {}
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [is_register $inst] || [is_clock_gate $inst] || [$inst isDoNotTouch] } {
      continue
    }
    set live 0
    foreach iterm [signal_pins $inst OUTPUT] {
      if { [$iterm getNet] != "NULL" && [net_load_count [$iterm getNet]] > 0 } {
        set live 1
      }
    }
    if { $live } {
      continue
    }
    foreach iterm [signal_pins $inst INPUT] {
      if { [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    if { [lsearch -exact $sweep $input] < 0 } {
      lappend sweep $input
    }
  }
}
set removed_names [lsort [lmap entry $removed { string map {\\[ [ \\] ]} [lindex $entry 0] }]]
if { $removed_names != [lsort $patch_dead] } {
  note "swept: $removed_names"
  error "the sweep removed [llength $removed] gates where the netlist patch found [llength $patch_dead] dead"
}
note "dead gates removed: [llength $removed], as the netlist patch found"
foreach entry $removed {
  puts $report "  removed [lindex $entry 0] [lindex $entry 1]"
}
save 1_netlist

# PLACEMENT
# Each new cell starts at the mean place of the cells that share its nets, 1.1
# cells fixed and new cells estimated over a few rounds. A gate that taps a net
# of the window compare starts on that net's driver, so that the compare sees
# one small extra load beside it.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
proc new_inst { inst } {
  dict exists $::new_names [$inst getName]
}
foreach inst $new_insts {
  set estimate([$inst getName]) {}
}
for { set round 0 } { $round < 20 } { incr round } {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
      set net [$iterm getNet]
      if { $net == "NULL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst } {
          continue
        }
        if { [new_inst $other_inst] } {
          set place $estimate([$other_inst getName])
        } else {
          set place [center $other_inst]
        }
        if { $place != {} } {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if { [llength $xs] } {
      set estimate([$inst getName]) [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
}
dict for {name driver} $tap_of {
  set estimate([string map {[ \\[ ] \\]} $name]) [center [$driver getInst]]
}
foreach inst $new_insts {
  if { $estimate([$inst getName]) == {} } {
    error "no start place for [$inst getName]"
  }
  $inst setLocation {*}$estimate([$inst getName])
  $inst setPlacementStatus PLACED
}

# Every 1.1 cell is locked while the new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  if { ![new_inst $inst] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
proc moved_cells { } {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [info exists ::old_location($name)] && [$inst getLocation] != $::old_location($name) } {
      lappend moved $name
    }
  }
  return $moved
}
if { [llength [moved_cells]] } {
  error "1.1 cells moved: [moved_cells]"
}
set displacement 0
foreach inst $new_insts {
  set displacement [tcl::mathfunc::max $displacement [distance [$inst getLocation] $estimate([$inst getName])]]
}
note [format "new cells placed, largest move from the start place %.2f um, no 1.1 cell moved" \
  [expr { $displacement / double([$block getDbUnitsPerMicron]) }]]
note "window compare nets tapped: [llength $tap_drivers] ([join [lmap iterm $tap_drivers { format %s/%s \
  [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] {, }])"

# CLOCK
# A new register hangs on the leaf buffer nearest to it among the leaves of the
# gated branch that clocks its reference register, the 1.1 register that
# shares its clock in the patched netlist.
proc branch_leaves { net } {
  set leaves {}
  set has_sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend leaves {*}[branch_leaves [[lindex [signal_pins $inst OUTPUT] 0] getNet]]
    } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      set has_sinks 1
    }
  }
  if { $has_sinks } {
    lappend leaves $net
  }
  return $leaves
}
set clock_table {}
foreach entry $patch_clocks {
  lassign $entry name reference_name
  set inst [find_inst $name]
  set reference [find_inst $reference_name]
  set branch [[clock_pin $reference] getNet]
  while { 1 } {
    set driver [$branch getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set branch [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]
  }
  set best ""
  foreach leaf [branch_leaves $branch] {
    set buffer [[$leaf getFirstOutput] getInst]
    set length [distance [center $buffer] [center $inst]]
    if { $best == "" || $length < [lindex $best 0] } {
      set best [list $length $leaf $buffer]
    }
  }
  lassign $best length leaf buffer
  join_pin [clock_pin $inst] $leaf
  dict lappend clock_table [$buffer getName] [$inst getName]
  set clock_length([$inst getName]) $length
}
dict for {buffer sinks} $clock_table {
  note "leaf $buffer takes [llength $sinks] new registers"
}

# SCAN
# Two new registers join each chain of the 1.1 report, between two flops of
# their own tree, so no lockup latch is needed. Each chain takes the link
# nearest to the new registers, and the two unassigned registers nearest to
# that link.
set chains [dict create]
set chain_file [open $::env(WINDOW_ERRORS_START_REPORTS)/scan_chains.txt]
foreach line [split [string trim [read $chain_file]] \n] {
  if { ![regexp {^chain (\d+) (lockup )?(\S+)$} $line -> chain lockup name] } {
    error "unread line of the chain report: $line"
  }
  dict lappend chains $chain [list [expr { $lockup != "" }] $name]
}
close $chain_file
set chain_count [dict size $chains]
if { [llength $new_registers] != 2 * $chain_count } {
  error "[llength $new_registers] new registers for $chain_count chains"
}
set new_tree [tree_of [lindex $new_registers 0]]
foreach inst $new_registers {
  if { [tree_of $inst] != $new_tree } {
    error "new registers on more than one tree"
  }
}
set xs [lmap inst $new_registers { lindex [center $inst] 0 }]
set ys [lmap inst $new_registers { lindex [center $inst] 1 }]
set middle [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
set links {}
dict for {chain members} $chains {
  set best ""

  # Ahead of the chain's first flop, the scan input's net
  lassign [lindex $members 0] head_lockup head_name
  set head [$block findInst $head_name]
  if { !$head_lockup && [tree_of $head] == $new_tree } {
    set best [list [expr { 2 * [distance [center $head] $middle] }] -1 "" $head]
  }
  for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
    lassign [lindex $members $index] first_lockup first_name
    lassign [lindex $members [expr { $index + 1 }]] second_lockup second_name
    if { $first_lockup || $second_lockup } {
      continue
    }
    set first [$block findInst $first_name]
    set second [$block findInst $second_name]
    if { [tree_of $first] != $new_tree || [tree_of $second] != $new_tree } {
      continue
    }
    set length [expr { [distance [center $first] $middle] + [distance [center $second] $middle] }]
    if { $best == "" || $length < [lindex $best 0] } {
      set best [list $length $index $first $second]
    }
  }
  if { $best == "" } {
    error "chain $chain has no link inside the tree of the new registers"
  }
  lappend links [list $chain {*}$best]
}
set free $new_registers
set inserted [dict create]
foreach link [lsort -integer -index 1 $links] {
  lassign $link chain length index first second
  set link_place [center [expr { $first == "" ? $second : $first }]]
  set free [lsort -command [list apply {{place a b} {
    expr { [distance [center $a] $place] - [distance [center $b] $place] }
  }} $link_place] $free]
  set pair [lrange $free 0 1]
  set free [lrange $free 2 end]
  lassign $pair one two
  if { [distance [center $two] $link_place] < [distance [center $one] $link_place] } {
    lassign [list $two $one] one two
  }
  if { $first == "" } {
    set scan_net [[$second findITerm SI] getNet]
  } else {
    set scan_net [[$first findITerm QN] getNet]
  }
  leave_pin [$second findITerm SI]
  foreach inst [list $one $two] {
    join_pin [$inst findITerm SI] $scan_net
    join_pin [$inst findITerm SE] [[$second findITerm SE] getNet]
    set scan_net [[$inst findITerm QN] getNet]
    if { $scan_net == "NULL" } {
      error "[$inst getName] drives nothing"
    }
  }
  join_pin [$second findITerm SI] $scan_net
  dict set inserted $chain [list $index [$one getName] [$two getName]]
  note [format "chain %2d: %s and %s after %s, before %s" $chain [$one getName] [$two getName] \
    [expr { $first == "" ? "the scan input" : [$first getName] }] [$second getName]]
}

# The chain report of the changed layout
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain members} $chains {
  lassign [dict get $inserted $chain] after one two
  if { $after < 0 } {
    puts $chain_file "chain $chain $one"
    puts $chain_file "chain $chain $two"
  }
  set index 0
  foreach member $members {
    lassign $member lockup name
    puts $chain_file [expr { $lockup ? "chain $chain lockup $name" : "chain $chain $name" }]
    if { $index == $after } {
      puts $chain_file "chain $chain $one"
      puts $chain_file "chain $chain $two"
    }
    incr index
  }
}
close $chain_file
save 2_place

# PLACED TIMING
estimate_parasitics -placement
worst_slacks "placed"
near_change_slack "placed"

# REPAIR
# Only new cells and the nets that the change touched may be repaired. Every
# 1.1 cell is locked and dont_touch until the end, and every untouched net is
# dont_touch, so nothing of the 1.1 layout is moved, resized or buffered. Slew,
# load and setup are repaired on the placement, and setup and hold again on
# the extracted routing.
proc pin_snapshot { } {
  set pins [dict create]
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc location_snapshot { } {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc changed_nets { pins places } {
  set nets {}
  foreach net [$::block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $pins $name] || [net_pins $net] != [dict get $pins $name] } {
      lappend nets $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if { ![dict exists $places $inst_name] \
        || [dict get $places $inst_name] != [list [$inst getLocation] [[$inst getMaster] getName]] } {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc guard_release { } {
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      $net setDoNotTouch 1
    }
  }
  foreach net [touched_since_start] {
    $net setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    if { [info exists ::old_location([$inst getName])] } {
      $inst setDoNotTouch 1
    }
  }
}

proc touched_since_start { } {
  changed_nets $::start_pins $::start_places
}

proc check_unmoved { stage } {
  set moved {}
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![info exists ::old_location($name)] || [string match FILLER_* $name] } {
      continue
    }
    if { [$inst getLocation] != $::old_location($name) } {
      lappend moved $name
    }
    if { [[$inst getMaster] getName] != $::old_master($name) } {
      lappend resized $name
    }
  }
  if { [llength $moved] || [llength $resized] } {
    error "$stage: 1.1 cells moved ($moved) or resized ($resized)"
  }
}

proc route_changed { nets } {
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/window_errors_congestion.rpt
}

proc route_detail { } {
  source_step_tcl PRE DETAIL_ROUTE
  detailed_route -output_drc $::env(REPORTS_DIR)/window_errors_drc.rpt -droute_end_iter 64 -verbose 1
  source_step_tcl POST DETAIL_ROUTE
  if { ![design_is_routed] } {
    error "the change left nets unrouted"
  }
  note "router markers: [detailed_route_num_drvs]"
}

# The start is the 1.1 netlist as read, before the patch
set start_pins [dict create]
foreach {name pins} [array get old_pins] {
  dict set start_pins $name $pins
}
set start_places [dict create]
foreach {name place} [array get old_location] {
  dict set start_places $name [list $place $old_master($name)]
}

set locked {}
foreach inst [$block getInsts] {
  if { [info exists old_location([$inst getName])] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
guard_release
note "nets touched by the change before repair: [llength [touched_since_start]]"
repair_design -verbose
repair_timing -setup -setup_margin $::env(WINDOW_ERRORS_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
detailed_placement
check_unmoved "placed repair"
save 3_repair

# GLOBAL ROUTE
# Each touched net loses its wire and is routed anew, the rest keep theirs.
set touched [touched_since_start]
note "nets routed again: [llength $touched]"
route_changed $touched
estimate_parasitics -global_routing
worst_slacks "global route"
near_change_slack "global route"
save 4_grt
if { $::env(WINDOW_ERRORS_STOP_AFTER) == "grt" } {
  close $report
  exit
}

# DETAILED ROUTE
route_detail
extract_parasitics -ext_model_file $::env(RCX_RULES)
worst_slacks "routed"
near_change_slack "routed"
save 5_route

# TIMING REPAIR
# On the extracted routing, as the flow's route ECO stage repairs. The nets
# that this round changes are routed again.
set round_pins [pin_snapshot]
set round_places [location_snapshot]
global_route -start_incremental
guard_release
repair_timing -setup -setup_margin $::env(WINDOW_ERRORS_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(WINDOW_ERRORS_SETUP_MARGIN) -verbose
detailed_placement
check_unmoved "timing repair"
set round [changed_nets $round_pins $round_places]
note "timing repair: [llength $round] nets changed"
if { [llength $round] } {
  route_changed $round
  route_detail
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
worst_slacks "repaired"
near_change_slack "repaired"
save 6_repair

# FILL
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setDoNotTouch [expr { [info exists old_dont_touch($name)] ? $old_dont_touch($name) : 0 }]
}
foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr { [info exists old_net_dont_touch($name)] ? $old_net_dont_touch($name) : 0 }]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_unmoved "fill"

# CHANGE
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists old_master($name)] && ![string match FILLER_* $name] } {
    dict incr added [[$inst getMaster] getName]
  }
}
note "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} [lsort -stride 2 $added] \
  { format "%s %d" $master $count }] {, }])"
note "cells removed: [llength $removed]"
note "1.1 cells moved: 0, resized: 0"
note "nets routed again in all: [llength [touched_since_start]]"
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
