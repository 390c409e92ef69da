source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREES
set tree_nets [dict create]
set net_trees [dict create]
foreach {tree name pin} {cfg_clk u_cfg_test_mux/u_cell Y tx_clk u_txclk/u_rate_mux/u_cell Y
  free u_core_test_mux/u_cell Y gated u_core_gate/u_cell GCLK} {
  set net [[[$block findInst $name] findITerm $pin] getNet]
  dict set tree_nets $tree $net
  dict set net_trees [$net getName] $tree
}

proc tree_of_pin { iterm } {
  upvar net_trees net_trees
  set net [$iterm getNet]
  if { $net == "NULL" || ![dict exists $net_trees [$net getName]] } {
    return none
  }
  dict get $net_trees [$net getName]
}

proc ranking { counts } {
  dict keys [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

# FUNCTIONAL FLOPS
set neighbours {}
foreach inst [$block getInsts] {
  if { ![is_register $inst] || [string match spare_* [$inst getName]]
    || [string match {D[HL]Lx*} [[$inst getMaster] getName]] } {
    continue
  }
  set tree [tree_of_pin [clock_pin $inst]]
  if { $tree != "none" } {
    lassign [$inst getLocation] x y
    lappend neighbours [list $x $y $tree]
  }
}

# A lockup latch is clocked from the branch of the flop that launches it, so
# a spare flop that launches one keeps its branch. Placement repair may have
# buffered the scan net in between.
set launchers [dict create]
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } {
    continue
  }
  set driver [net_driver [[$inst findITerm D] getNet]]
  while { $driver != "NULL" && [is_buffer [$driver getInst]] } {
    set driver [net_driver [[lindex [signal_pins [$driver getInst] INPUT] 0] getNet]]
  }
  if { $driver != "NULL" } {
    dict set launchers [[$driver getInst] getName] [$inst getName]
  }
}

# SPARE FLOP BRANCHES
# The first placement's rule is applied again to the placed flops, but a spare
# flop changes only between the free and gated branches of core_clk, which
# share a scan domain. Any other change would need a new lockup latch.
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(spare_g[0-9]+)_sdfh_[0-9]+$} [$inst getName] -> group] } {
    dict lappend spare_groups $group [$inst getName]
  }
}

set near [expr { 10 * $dbu }]
set summary [dict create gated 0 free 0 kept 0 lockup 0 refused 0 domain 0 domain_other 0 status 0 status_other 0]
set report [open $::env(REPORTS_DIR)/spare_trees.txt w]
puts $report [format "%-18s %-8s %-8s %-8s  %s" "spare flop" before rule after note]
foreach group [lsort -dictionary [dict keys $spare_groups]] {
  set members [lmap name [lsort [dict get $spare_groups $group]] { $block findInst $name }]
  lassign [[lindex $members 0] getLocation] x y
  set counts [dict create]
  set nearest {Inf none}
  set core_nearest {Inf none}
  foreach entry $neighbours {
    lassign $entry nx ny tree
    set distance [expr { hypot($nx - $x, $ny - $y) }]
    if { $distance <= $near } {
      dict incr counts $tree
    }
    if { $distance < [lindex $nearest 0] } {
      set nearest [list $distance $tree]
    }
    if { $tree in {free gated} && $distance < [lindex $core_nearest 0] } {
      set core_nearest [list $distance $tree]
    }
  }

  set ranked [ranking $counts]
  if { $ranked == {} } {
    set ranked [list [lindex $nearest 1]]
  }
  set unforced [lindex $ranked 0]
  set status [expr { [$block findInst ${group}_ao22_0] != "NULL" }]
  if { $status } {
    set ranked [concat cfg_clk [lsearch -all -inline -not -exact $ranked cfg_clk]]
  }
  set core_ranked [ranking [dict filter $counts key free gated]]
  if { $core_ranked == {} } {
    set core_ranked [list [lindex $core_nearest 1]]
  }

  set index 0
  set core_index 0
  foreach flop $members {
    set pin [$flop findITerm CLK]
    set before [tree_of_pin $pin]
    set rule [lindex $ranked [expr { min($index, [llength $ranked] - 1) }]]
    set after $before
    if { $status && $index == 0 } {
      set note status
      if { $unforced != "cfg_clk" } {
        append note ", neighbours $unforced"
        dict incr summary status_other
      }
      dict incr summary status
    } elseif { $before ni {free gated} } {
      set note kept
      if { $rule != $before } {
        append note ", other domain"
        dict incr summary domain_other
      }
      dict incr summary domain
    } else {
      set choice [lindex $core_ranked [expr { min($core_index, [llength $core_ranked] - 1) }]]
      incr core_index
      if { $choice == $before || $choice == "none" } {
        set note kept
        dict incr summary kept
      } elseif { [dict exists $launchers [$flop getName]] } {
        set note "kept, launches [dict get $launchers [$flop getName]]"
        dict incr summary lockup
      } else {
        $pin disconnect
        $pin connect [dict get $tree_nets $choice]
        set after $choice
        set note moved
        dict incr summary $before
      }
      if { $rule ni {free gated} } {
        append note ", core_clk kept against $rule"
        dict incr summary refused
      }
    }
    puts $report [format "%-18s %-8s %-8s %-8s  %s" [$flop getName] $before $rule $after $note]
    incr index
  }
}
close $report

dict with summary {
  puts "Spare flop trees: $gated from gated to free, $free from free to gated, $kept kept on core_clk,\
    $lockup kept for a lockup latch, $refused on core_clk with tx_clk or cfg_clk by the rule"
  puts "Spare flop trees: $domain of tx_clk and cfg_clk kept, $domain_other of them with another tree by the rule;\
    $status status flops kept on cfg_clk, $status_other of them with another tree by their neighbours"
}
