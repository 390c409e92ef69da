source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] == "NULL" } {
    lappend flops $inst
  }
}

# FIRST PLACEMENT
# With every pin fixed in the floorplan the flow skips this placement, and the
# chains need locations. The spare flops are fixed from the floorplan on, so
# a functional flop tells.
set functional [lsearch -inline -not -glob [lmap flop $flops { $flop getName }] spare_*]
if { ![[$block findInst $functional] isPlaced] } {
  global_placement -density [place_density_with_lb_addon]
}

# SPARE FLOP CLOCKS
# The spare flops of a group take the clock trees of the functional flops
# within 10 um: the first takes the tree with the most of them, the second
# the next tree if there is one. A group with no flop that near takes the
# tree of the nearest. The status group stands beside u_regs by its rule,
# wherever the first placement puts the registers, so its first flop takes
# cfg_clk. The trees are cfg_clk, tx_clk and the free and gated
# branches of core_clk, so a fix that uses a spare flop changes no clock and
# adds no crossing.
set spare_trees {}
foreach {name pin} {u_cfg_test_mux/u_cell Y u_txclk/u_rate_mux/u_cell Y u_core_test_mux/u_cell Y
  u_core_gate/u_cell GCLK} {
  lappend spare_trees [[[$block findInst $name] findITerm $pin] getNet]
}
set neighbours {}
foreach inst [$block getInsts] {
  if { [is_register $inst] && ![string match spare_* [$inst getName]] } {
    set net [[clock_pin $inst] getNet]
    if { [lsearch -exact $spare_trees $net] >= 0 } {
      lassign [$inst getLocation] x y
      lappend neighbours [list $x $y $net]
    }
  }
}
set spare_groups [dict create]
foreach flop $flops {
  if { [regexp {^(spare_g[0-9]+)_sdfh_[0-9]+$} [$flop getName] -> group] } {
    dict lappend spare_groups $group [$flop getName]
  }
}
set near [expr { 10 * $dbu }]
set spare_clocks [dict create]
dict for {group names} $spare_groups {
  set members [lmap name [lsort $names] { $block findInst $name }]
  lassign [[lindex $members 0] getLocation] x y
  set counts [dict create]
  set nearest ""
  foreach entry $neighbours {
    lassign $entry nx ny net
    set distance [expr { hypot($nx - $x, $ny - $y) }]
    if { $distance <= $near } {
      dict incr counts $net
    }
    if { $nearest == "" || $distance < [lindex $nearest 0] } {
      set nearest [list $distance $net]
    }
  }
  if { [dict size $counts] == 0 } {
    dict set counts [lindex $nearest 1] 1
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
  if { [$block findInst ${group}_ao22_0] != "NULL" } {
    set cfg_tree [lindex $spare_trees 0]
    set ranked [concat [list $cfg_tree 0] [dict remove $ranked $cfg_tree]]
  }
  set index 0
  foreach flop $members {
    set net [lindex $ranked [expr { min(2 * $index, [llength $ranked] - 2) }]]
    [$flop findITerm CLK] connect $net
    dict incr spare_clocks [$net getName]
    incr index
  }
}
puts "Spare flop clocks: [join [lmap {net count} $spare_clocks { list $count on $net }] {, }]"

proc upstream_register { net } {
  if { $net == "NULL" } {
    return NULL
  }
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return NULL
  }
  set inst [$driver getInst]
  if { [is_register $inst] } {
    return $inst
  }
  if { [is_buffer $inst] } {
    return [upstream_register [[lindex [signal_pins $inst INPUT] 0] getNet]]
  }
  return NULL
}

proc tree_of { inst } {
  [clock_root [clock_pin $inst]] getName
}

proc is_first_sync_stage { inst } {
  set source [upstream_register [[$inst findITerm D] getNet]]
  expr { $source != "NULL" && [tree_of $source] != [tree_of $inst] }
}

# CHAIN ORDER
# Flops are grouped by clock tree and follow a Hilbert curve within each group,
# and the sequence is cut into chains of equal length. A chain therefore
# changes tree only where one group ends.
set groups [dict create]
foreach flop $flops {
  dict lappend groups [tree_of $flop] [list [curve_position $flop] $flop]
}
set trees [lsort -command {apply {{a b} {
  upvar groups groups
  expr { [llength [dict get $groups $b]] - [llength [dict get $groups $a]] }
}}} [dict keys $groups]]
set sequence {}
foreach tree $trees {
  foreach entry [lsort -integer -index 0 [dict get $groups $tree]] {
    lappend sequence [lindex $entry 1]
  }
}

# CHAIN ENDS
# The functional modes give scan_in and scan_out core_clk budgets, so each
# chain must start on a core_clk flop and end on one that is not a
# synchronizer's first stage. A chain that lacks such an end takes the nearest
# core_clk flop from the closest chain that has them. Those flops are set aside
# and the rest is cut again with as many flops less in that chain, so the
# lengths stay as they were.
set core_tree [[[[$block findInst u_core_test_mux/u_cell] findITerm Y] getNet] getName]

proc on_core_tree { inst } {
  upvar core_tree core_tree
  expr { [tree_of $inst] == $core_tree }
}

proc can_end_chain { inst } {
  upvar core_tree core_tree
  expr { [tree_of $inst] == $core_tree && ![is_first_sync_stage $inst] }
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr { abs($ax - $bx) + abs($ay - $by) }
}

proc cut_chains { sequence ends } {
  upvar chain_count chain_count total total
  set chains {}
  set first 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set size [expr { ($chain + 1) * $total / $chain_count - $chain * $total / $chain_count }]
    foreach end {head tail} {
      if { [dict exists $ends $chain $end] } {
        incr size -1
      }
    }
    lappend chains [lrange $sequence $first [expr { $first + $size - 1 }]]
    incr first $size
  }
  return $chains
}

set chain_count $::env(SCAN_CHAINS)
set total [llength $sequence]
set ends [dict create]
set rest $sequence
while { 1 } {
  set chains [cut_chains $rest $ends]
  set wanted {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set members [lindex $chains $chain]
    if { ![dict exists $ends $chain head] && ![on_core_tree [lindex $members 0]] } {
      lappend wanted [list $chain head [lindex $members 0]]
    }
    if { ![dict exists $ends $chain tail] } {
      set found 0
      foreach flop $members {
        if { [can_end_chain $flop] } {
          set found 1
          break
        }
      }
      if { !$found } {
        lappend wanted [list $chain tail [lindex $members end]]
      }
    }
  }
  if { $wanted == {} } {
    break
  }
  set short_chains [lsort -unique [lmap item $wanted { lindex $item 0 }]]
  foreach item $wanted {
    lassign $item chain end reference
    set best ""
    for { set step 1 } { $step < $chain_count && $best == "" } { incr step } {
      foreach donor [list [expr { $chain - $step }] [expr { $chain + $step }]] {
        if { $donor < 0 || $donor >= $chain_count || [lsearch $short_chains $donor] >= 0 } {
          continue
        }
        foreach flop [lindex $chains $donor] {
          if { [can_end_chain $flop] && [lsearch -exact $rest $flop] >= 0 \
            && ($best == "" || [distance $flop $reference] < [distance $best $reference]) } {
            set best $flop
          }
        }
      }
    }
    if { $best == "" } {
      utl::error FLW 911 "No core_clk flop can stand at the $end of scan chain $chain"
    }
    dict set ends $chain $end $best
    set index [lsearch -exact $rest $best]
    set rest [lreplace $rest $index $index]
  }
}

# The last flop that may end a chain moves to its end.
set ordered {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  if { [dict exists $ends $chain head] } {
    set members [linsert $members 0 [dict get $ends $chain head]]
  }
  if { [dict exists $ends $chain tail] } {
    lappend members [dict get $ends $chain tail]
  }
  set tail [expr { [llength $members] - 1 }]
  while { $tail > 0 && ![can_end_chain [lindex $members $tail]] } {
    incr tail -1
  }
  lappend ordered [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
}
set chains $ordered

# A lockup latch is a second load on the flop that launches it, and a
# synchronizer's first stage may feed its second stage alone. Where a chain
# leaves a clock tree on such a flop, it trades places with the nearest
# earlier flop of the same tree that is not one and is not followed by
# another tree.
set swapped {}
foreach members $chains {
  for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
    set flop [lindex $members $index]
    set tree [tree_of $flop]
    if { $tree == [tree_of [lindex $members [expr { $index + 1 }]]] || ![is_first_sync_stage $flop] } {
      continue
    }
    set other [expr { $index - 1 }]
    while { $other >= 0 } {
      set candidate [lindex $members $other]
      if { [tree_of $candidate] == $tree && ![is_first_sync_stage $candidate] \
        && [tree_of [lindex $members [expr { $other + 1 }]]] == $tree } {
        break
      }
      incr other -1
    }
    if { $other < 0 } {
      utl::error FLW 912 "No flop can take the place of [$flop getName] ahead of a lockup latch"
    }
    lset members $index [lindex $members $other]
    lset members $other $flop
  }
  lappend swapped $members
}
set chains $swapped

# STITCHING
proc output_net { inst } {
  upvar block block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$bterm getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $previous_net
  }
  set previous ""
  foreach flop $members {
    set scan_net $previous_net

    # A latch open in the low phase of the launching clock holds the bit for
    # half a cycle where the chain passes to another clock tree. It starts
    # beside the launching flop, whose tree clocks it, so a small tree does not
    # stretch to another unit for it.
    if { $previous != "" && [tree_of $previous] != [tree_of $flop] } {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[clock_pin $previous] getNet]
      set scan_net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $scan_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      puts $report "chain $chain lockup $name"
      incr lockups
    }
    [$flop findITerm SI] connect $scan_net
    puts $report "chain $chain [$flop getName]"
    set previous $flop
    set previous_net [output_net $flop]
  }

  # The scan output leaves its tie cell for the last flop's output.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  $bterm connect $previous_net
  incr chain
}
close $report

# SCAN ENABLE TREE
set sinks {}
foreach flop $flops {
  lappend sinks [$flop findITerm SE]
}
set level [scan_enable_tree $block $sinks]

puts "Scan chains: $chain_count chains of [llength $flops] flops, $lockups lockup latches,\
  scan enable tree of $level levels"
