source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] checks pending.tcl]

read_db $::env(SPARE_MAP_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_MAP_FILE) w]

proc out { line } {
  upvar report report
  puts $report $line
  puts $line
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# The cell that starts a clock net's tree, through the tree's buffers
proc tree_name { net } {
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      return [expr { $bterms == {} ? [$net getName] : [[lindex $bterms 0] getName] }]
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      break
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
  }
  if { $net == "NULL" } {
    return none
  }
  # The tree builder may clone a root cell, as clone_N_ and the cell's path
  # with underscores.
  set root [$inst getName]
  if { [regsub {^clone_[0-9]+_} $root {} root] } {
    set root [string map {_u_cell /u_cell u_txclk_u_rate_mux u_txclk/u_rate_mux} $root]
  }
  switch $root {
    u_cfg_test_mux/u_cell { return cfg_clk }
    u_txclk/u_rate_mux/u_cell { return tx_clk }
    u_core_test_mux/u_cell { return "core_clk free" }
    u_core_gate/u_cell { return "core_clk gated" }
  }
  return [$net getName]
}

# SPARES AND PLACED CELLS
set groups [dict create]
set kinds [dict create]
set trees [dict create]
set placed {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [lsearch {CORE_WELLTAP CORE_SPACER} [$master getType]] >= 0
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  if { [regexp {^spare_g([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind] } {
    dict lappend groups $group $inst
    dict incr kinds "$kind [$master getName]"
    incr spare_count
    if { $kind == "sdfh" } {
      set clock [[$inst findITerm CLK] getNet]
      dict incr trees [expr { $clock == "NULL" ? "none" : [tree_name $clock] }]
    }
  } elseif { [$inst isPlaced] } {
    lappend placed $inst
  }
}
set total [expr { [llength $placed] + $spare_count }]
out "Spare map of [file tail $::env(SPARE_MAP_DATABASE)]"
out [format "%d spare cells in %d groups, %d other standard cells, spares %.2f%% of %d" \
  $spare_count [dict size $groups] [llength $placed] [expr { 100.0 * $spare_count / max($total, 1) }] $total]

# GROUPS
out ""
out [format "%-6s %8s %8s %6s %6s  %s" group "x um" "y um" cells flops "flop trees"]
set centres {}
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  set x_sum 0.0
  set y_sum 0.0
  set flop_trees {}
  foreach inst $members {
    lassign [centre $inst] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
    if { [string match *_sdfh_* [$inst getName]] } {
      set clock [[$inst findITerm CLK] getNet]
      lappend flop_trees [expr { $clock == "NULL" ? "none" : [tree_name $clock] }]
    }
  }
  set x [expr { $x_sum / [llength $members] }]
  set y [expr { $y_sum / [llength $members] }]
  lappend centres [list $group $x $y]
  out [format "g%-5s %8.2f %8.2f %6d %6d  %s" $group [expr { $x / $dbu }] [expr { $y / $dbu }] \
    [llength $members] [llength $flop_trees] [join $flop_trees ", "]]
}

# COUNTS
out ""
out [format "%-8s %-22s %6s" kind cell count]
foreach key [lsort [dict keys $kinds]] {
  out [format "%-8s %-22s %6d" {*}$key [dict get $kinds $key]]
}
out ""
out [format "%-16s %6s" "flop tree" flops]
foreach tree [lsort [dict keys $trees]] {
  out [format "%-16s %6d" $tree [dict get $trees $tree]]
}

if { $groups == {} } {
  out "No spare cells"
  close $report
  exit
}

# REACH
# The distance from each placed standard cell's centre to the nearest group
# centre. The groups are binned on a 20 um grid, and a cell looks at its own
# bin and the ring around it before it looks at them all.
set bin [expr { 20 * $dbu }]
set bins [dict create]
foreach entry $centres {
  lassign $entry group x y
  dict lappend bins "[expr { int($x / $bin) }] [expr { int($y / $bin) }]" $entry
}
set farthest {0 ""}
set beyond 0
set limit [expr { 15 * $dbu }]
foreach inst $placed {
  lassign [centre $inst] x y
  set column [expr { int($x / $bin) }]
  set line [expr { int($y / $bin) }]
  set nearest ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr { $column + $dx }] [expr { $line + $dy }]"
      if { [dict exists $bins $key] } {
        foreach entry [dict get $bins $key] {
          set distance [expr { hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y) }]
          if { $nearest == "" || $distance < $nearest } {
            set nearest $distance
          }
        }
      }
    }
  }
  if { $nearest == "" || $nearest > $bin } {
    foreach entry $centres {
      set distance [expr { hypot([lindex $entry 1] - $x, [lindex $entry 2] - $y) }]
      if { $nearest == "" || $distance < $nearest } {
        set nearest $distance
      }
    }
  }
  if { $nearest > $limit } {
    incr beyond
  }
  if { $nearest > [lindex $farthest 0] } {
    set farthest [list $nearest $inst]
  }
}
out ""
lassign $farthest distance inst
if { $inst != "" } {
  lassign [centre $inst] x y
  out [format "Greatest distance from a placed cell to a group: %.2f um (%s at %.2f %.2f um)" \
    [expr { $distance / $dbu }] [$inst getName] [expr { $x / $dbu }] [expr { $y / $dbu }]]
}
out "Placed cells more than 15 um from a group: $beyond"

# STATUS WORDS
# A fix of a 32-bit status word takes one AND-OR cell (AO22 or AOI22) a bit,
# within 20 um of that bit's register. The count is a largest matching of
# bits to distinct spare cells, for each word and for both at once, found by
# augmenting paths.
proc match { bit edges owner_name seen_name } {
  upvar $owner_name owner $seen_name seen
  foreach cell [dict get $edges $bit] {
    if { [dict exists $seen $cell] } {
      continue
    }
    dict set seen $cell 1
    if { ![dict exists $owner $cell] || [match [dict get $owner $cell] $edges owner seen] } {
      dict set owner $cell $bit
      return 1
    }
  }
  return 0
}

set andor {}
set inverters {}
dict for {group members} $groups {
  foreach spare $members {
    set master [[$spare getMaster] getName]
    if { [string match AO22* $master] || [string match AOI22* $master] } {
      lappend andor [list $spare {*}[centre $spare]]
    } elseif { [string match INV* $master] } {
      lappend inverters [list $spare {*}[centre $spare]]
    }
  }
}
set reach [expr { 20 * $dbu }]
out ""
out [format "%-20s %5s %-24s %14s %16s" word bits "registers, um" "AND-OR matched" "inverters near"]
set all_edges [dict create]
foreach {label pattern} {"u_replay status" {u_replay/status_data_q*} "u_regs cfg_rdata" {u_regs/cfg_rdata*}} {
  set edges [dict create]
  set near_inverters [dict create]
  set x0 ""
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] || ![is_register $inst] } {
      continue
    }
    lassign [centre $inst] rx ry
    set box [$inst getBBox]
    if { $x0 == "" } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
    set cells {}
    foreach entry $andor {
      lassign $entry spare sx sy
      if { hypot($rx - $sx, $ry - $sy) <= $reach } {
        lappend cells [$spare getName]
      }
    }
    dict set edges [$inst getName] $cells
    dict set all_edges [$inst getName] $cells
    foreach entry $inverters {
      lassign $entry spare sx sy
      if { hypot($rx - $sx, $ry - $sy) <= $reach } {
        dict set near_inverters [$spare getName] 1
      }
    }
  }
  if { [dict size $edges] == 0 } {
    out [format "%-20s %5d" $label 0]
    continue
  }
  set owner [dict create]
  set matched 0
  foreach bit [dict keys $edges] {
    set seen [dict create]
    incr matched [match $bit $edges owner seen]
  }
  out [format "%-20s %5d %-24s %14d %16d" $label [dict size $edges] \
    [format "%.1f-%.1f, %.1f-%.1f" [expr { $x0 / $dbu }] [expr { $x1 / $dbu }] [expr { $y0 / $dbu }] [expr { $y1 / $dbu }]] \
    $matched [dict size $near_inverters]]
}
set owner [dict create]
set matched 0
foreach bit [dict keys $all_edges] {
  set seen [dict create]
  incr matched [match $bit $all_edges owner seen]
}
out [format "%-20s %5d %-24s %14d" "both words" [dict size $all_edges] "" $matched]

# SPARE FLOP TREES
# A fix that uses a spare flop keeps the spare's clock, so each spare flop must
# be on the tree of a functional flop within the 15 um reach of the groups, or,
# where no functional flop of any tree lies that near, on the tree of the
# nearest one. The first flop of a status group is on cfg_clk instead. Lockup
# latches are not functional flops.
proc cached_tree { net } {
  global tree_cache
  if { $net == "NULL" } {
    return none
  }
  set name [$net getName]
  if { ![info exists tree_cache($name)] } {
    set tree_cache($name) [tree_name $net]
  }
  return $tree_cache($name)
}

proc um { distance } {
  global dbu
  if { $distance == "Inf" } {
    return --
  }
  format %.2f [expr { $distance / $dbu }]
}

proc median { values } {
  set values [lsort -real $values]
  set middle [expr { [llength $values] / 2 }]
  if { [llength $values] % 2 == 1 } {
    return [lindex $values $middle]
  }
  expr { ([lindex $values [expr { $middle - 1 }]] + [lindex $values $middle]) / 2.0 }
}

set functional [dict create]
foreach inst $placed {
  if { ![is_register $inst] || [string match {D[HL]Lx*} [[$inst getMaster] getName]] } {
    continue
  }
  set pin [clock_pin $inst]
  set tree [expr { $pin == "NULL" ? "none" : [cached_tree [$pin getNet]] }]
  if { $tree != "none" } {
    dict lappend functional $tree [list $inst {*}[centre $inst]]
  }
}

set spare_flops {}
set status_flops {}
dict for {group members} $groups {
  set names {}
  set status 0
  foreach inst $members {
    if { [string match *_sdfh_* [$inst getName]] } {
      lappend names [$inst getName]
    } elseif { [string match *_ao22_* [$inst getName]] } {
      set status 1
    }
  }
  if { $status && $names != {} } {
    lappend status_flops [lindex [lsort $names] 0]
  }
  lappend spare_flops {*}$names
}
set spare_flops [lmap name [lsort -dictionary $spare_flops] { $block findInst $name }]

proc nearest { x y entries } {
  set best [list Inf ""]
  foreach entry $entries {
    lassign $entry flop fx fy
    set distance [expr { hypot($fx - $x, $fy - $y) }]
    if { $distance < [lindex $best 0] } {
      set best [list $distance $flop]
    }
  }
  return $best
}

set results [dict create]
set status_results {}
set misses {}
foreach inst $spare_flops {
  set tree [cached_tree [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  set own [list Inf ""]
  set any [list Inf "" none]
  if { [$inst isPlaced] } {
    if { [dict exists $functional $tree] } {
      set own [nearest $x $y [dict get $functional $tree]]
    }
    dict for {other entries} $functional {
      set candidate [nearest $x $y $entries]
      if { [lindex $candidate 0] < [lindex $any 0] } {
        set any [list {*}$candidate $other]
      }
    }
  }
  set own_distance [lindex $own 0]
  set any_distance [lindex $any 0]

  if { [lsearch -exact $status_flops [$inst getName]] >= 0 } {
    lappend status_results [list $inst $tree $own_distance $any_distance [lindex $any 2] \
      [expr { $tree == "cfg_clk" ? "pass" : "FAIL" }]]
    continue
  }
  if { $own_distance <= $limit } {
    set how within
  } elseif { $any_distance > $limit && $any_distance != "Inf" && $own_distance <= $any_distance } {
    set how nearest
  } else {
    set how miss
    lappend misses [list $inst $tree {*}$own {*}$any]
  }
  dict lappend results $tree [list $how $own_distance]
}

set limit_um [format %g [expr { $limit / $dbu }]]
out ""
out "Spare flops on the tree of a functional flop within $limit_um um, or of the nearest one beyond"
out [format "%-16s %6s %7s %8s %6s %10s %10s" "flop tree" flops within nearest misses "worst um" "median um"]
set every {}
set rows {}
foreach tree [lsort [dict keys $results]] {
  set entries [dict get $results $tree]
  lappend every {*}$entries
  lappend rows [list $tree $entries]
}
lappend rows [list all $every]
foreach row $rows {
  lassign $row tree entries
  set distances [lmap entry $entries { lindex $entry 1 }]
  set hows [lmap entry $entries { lindex $entry 0 }]
  out [format "%-16s %6d %7d %8d %6d %10s %10s" $tree [llength $entries] [llength [lsearch -all $hows within]] \
    [llength [lsearch -all $hows nearest]] [llength [lsearch -all $hows miss]] \
    [um [lindex [lsort -real $distances] end]] [um [median $distances]]]
}

out ""
out "First flops of the status groups, on cfg_clk by the status rule"
out [format "%-18s %-16s %11s %11s  %-16s  %s" "spare flop" tree "own tree um" "any tree um" "nearest tree" result]
foreach entry $status_results {
  lassign $entry inst tree own_distance any_distance any_tree result
  out [format "%-18s %-16s %11s %11s  %-16s  %s" [$inst getName] $tree [um $own_distance] [um $any_distance] \
    $any_tree $result]
}

if { [llength $misses] > 0 } {
  out ""
  out [format "%-18s %-16s %11s %11s  %-16s  %s" "spare flop" tree "own tree um" "any tree um" "nearest tree" \
    "nearest flop of own tree"]
  foreach miss $misses {
    lassign $miss inst tree own_distance own_flop any_distance any_flop any_tree
    set own_name [expr { $own_flop == "" ? "--" : [$own_flop getName] }]
    out [format "%-18s %-16s %11s %11s  %-16s  %s" [$inst getName] $tree [um $own_distance] [um $any_distance] \
      $any_tree $own_name]
  }
}

set status_misses [llength [lsearch -all -index end $status_results FAIL]]
out ""
set others [expr { [llength $spare_flops] - [llength $status_flops] }]
set off_tree "[llength $misses] of $others spare flops off the tree of their neighbours,\
  $status_misses of [llength $status_flops] status flops off cfg_clk"
if { [llength $spare_flops] == 0 } {
  set verdict "FAIL, no spare flops"
} elseif { $status_misses > 0 } {
  set verdict "FAIL, $off_tree"
} else {
  set verdict "[pending_verdict own:spare-map:flop-neighbours [expr { [llength $misses] == 0 }]], $off_tree"
}
out "spare flop neighbours: $verdict"
close $report
if { [string match FAIL* $verdict] } {
  exit 1
}
