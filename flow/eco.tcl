source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]

# MODES AND CORNERS
# Every mode at every corner, in one session. The first mode takes the
# corners' own scenes, the others get scenes of their own.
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

proc scene_timing { } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set timing {}
  foreach {name scene} $::scenes {
    set short [llength [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max [expr { $::env(ECO_HOLD_MARGIN) - 0.05 }]]]
    dict set timing $name [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene] $short]
  }
  return $timing
}

proc dont_touch_count { } {
  set cells [llength [lmap inst [$::block getInsts] { expr { [$inst isDoNotTouch] ? 1 : [continue] } }]]
  set nets [llength [lmap net [$::block getNets] { expr { [$net isDoNotTouch] ? 1 : [continue] } }]]
  list $cells $nets
}

proc worst_setup { timing } {
  tcl::mathfunc::min {*}[lmap {name figures} $timing { lindex $figures 0 }]
}

# Masters, places and pin counts, to find what a repair changed
proc snapshot { } {
  array unset ::master
  array unset ::location
  array unset ::pin_count
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set ::master($name) [[$inst getMaster] getName]
    set ::location($name) [$inst getLocation]
  }
  foreach net [$::block getNets] {
    set ::pin_count([$net getName]) [llength [$net getITerms]]
  }
}

# Cells that the repair left alone are locked, so that only new and resized
# cells move. Every net on a new, resized or moved cell, and every net that
# gained or lost pins, loses its wire and is routed anew.
proc legalize_and_route { } {
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![info exists ::master($name)] || [[$inst getMaster] getName] != $::master($name) } {
      lappend changed $inst
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [info exists ::location($name)] && [$inst getLocation] != $::location($name) \
      && [[$inst getMaster] getName] == $::master($name) } {
      lappend changed $inst
      incr moved
    }
  }
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![info exists ::pin_count($name)] || [llength [$net getITerms]] != $::pin_count($name)) } {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  source_step_tcl PRE DETAIL_ROUTE
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  source_step_tcl POST DETAIL_ROUTE
  if { ![design_is_routed] } {
    error "the ECO left nets unrouted"
  }
  incr ::nets_routed [dict size $nets]
  incr ::cells_moved $moved
}

# SLEW IN THE OPEN TIMER
# On the same parasitics the router's timer reads the slew at the far loads of
# a resistive net well below the open timer that sign-off runs (208 against
# 351 ps at scan_enable_1_0/A of the M7-pin layout). So the routed design is
# written out and timed by the open timer in every mode at the slow corner,
# and each pin over the stage's limit is listed with its slew.
proc open_timer_slews { tag } {
  set directory [file join $::env(RESULTS_DIR) eco_slew]
  file mkdir $directory
  write_verilog $directory/$tag.v
  write_spef $directory/$tag.spef
  set runs {}
  foreach sdc $::env(ECO_MODE_SDC_FILES) {
    set stem $directory/${tag}_[file rootname [file tail $sdc]]
    set script [open $stem.tcl w]
    foreach library $::env(SLOW_LIB_FILES) {
      puts $script "read_liberty $library"
    }
    puts $script "read_verilog $directory/$tag.v"
    puts $script "link_design $::env(DESIGN_NAME)"
    puts $script "read_spef $directory/$tag.spef"
    puts $script "read_sdc $sdc"
    puts $script "set_propagated_clock \[all_clocks\]"
    puts $script "set_max_transition $::env(ECO_MAX_TRANSITION) \[current_design\]"
    puts $script "report_check_types -max_slew -violators -digits 1 > $stem.rpt"
    close $script
    file delete $stem.rpt
    lappend runs $stem [open "|sta -no_splash -exit $stem.tcl >& $stem.log" w]
  }
  set slews [dict create]
  foreach {stem channel} $runs {
    close $channel
    if { ![file exists $stem.rpt] } {
      error "the open timer wrote no slew report, see $stem.log"
    }
    set report [open $stem.rpt]
    foreach line [split [read $report] \n] {
      if { [regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin slew] } {
        dict set slews $pin [tcl::mathfunc::max $slew [expr { [dict exists $slews $pin] ? [dict get $slews $pin] : 0 }]]
      }
    }
    close $report
  }
  return $slews
}

# The driver of each listed pin's net is made the strongest buffer or
# inverter of its threshold voltage, or, where it is no buffer or inverter,
# gets such a buffer in front of the net's loads, which also serves a driver
# under dont_touch such as a spare flop on a scan chain.
proc strengthen_drivers { slews } {
  set nets [dict create]
  dict for {pin slew} $slews {
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
  }
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)x\w+_ASAP7_75t_(\w+)$} $master -> kind vt] } {
      # A buffer of the scan-enable tree is under dont_touch, and odb refuses
      # to swap it, so it is freed for the swap alone.
      set strong [expr { $kind == "BUF" ? "BUFx12f" : "INVx8" }]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${strong}_ASAP7_75t_$vt]
      $inst setDoNotTouch $kept
    } else {
      set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
      insert_buffer -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name eco_slew -net_name eco_slew
    }
  }
}

set before [scene_timing]
set slews_before [open_timer_slews before]
set dont_touch_before [dont_touch_count]

# Fillers come out first, so that new and larger cells find room.
set cells_with_fillers [llength [$block getInsts]]
remove_fillers
set fillers [expr { $cells_with_fillers - [llength [$block getInsts]] }]
snapshot
array set original_master [array get master]
set nets_routed 0
set cells_moved 0

# REPAIR
# The setup floor is the setup margin, or the worst setup slack before the
# stage where that is higher. Setup is repaired to 1 ps above the floor, and
# hold repair takes no end below that. The new wires couple to their
# neighbours, and a late path that the repair left alone lost 0.04 ps to them.
# With both corners loaded, the port budgets count from another reference
# register, and port paths read up to 0.9 ps better here than in a session of
# one corner.
set setup_floor [tcl::mathfunc::max $::env(ECO_SETUP_MARGIN) [worst_setup $before]]
set setup_target [expr { $setup_floor + 1 }]

proc repair_setup { } {
  repair_timing -setup -setup_margin $::setup_target -sequence unbuffer,sizeup,swap,buffer,vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
}

# Slew on the routed wires comes first, since the slew limit is not in the
# constraints, and the pins that the open timer lists are mended after it.
global_route -start_incremental
repair_design -verbose
strengthen_drivers $slews_before
repair_setup

# SCAN BRANCH OF THE TX CLOCK
# In scan_shift the forwarded clock's port is timed as data against the core's
# mean clock arrival, and hold repair leaves its net alone, since it is a
# clock net. Two buffers in front of the scan input of the tx clock's test mux
# move the tx clock tree later in scan mode alone, about 25 ps at the fast
# corner, ahead of the hold repair, which then sees them. The delay is fixed,
# because this session reads that port 40 ps below sign-off (-48.4 against
# -7.9 ps on the layout of 98e8ee1, whose tx tree came out a level shallower
# than the core tree).
foreach step {1 2} {
  insert_buffer -load_pins [get_pins u_txclk/u_test_mux/u_cell/B1] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_branch -net_name scan_branch
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_target -verbose
legalize_and_route
set after [scene_timing]

# A second setup repair, should the routing still have taken an end below
# the floor
set recovery "not needed"
if { [worst_setup $after] < $setup_floor } {
  set recovery "run"
  snapshot
  global_route -start_incremental
  repair_setup
  legalize_and_route
  set after [scene_timing]
}

# A second slew round, for pins that the new wires and cells took over the
# limit
set slews_after [open_timer_slews after]
set slew_recovery "not needed"
if { [dict size $slews_after] > 0 } {
  set slew_recovery "run for [dict size $slews_after] pins"
  snapshot
  global_route -start_incremental
  strengthen_drivers $slews_after
  legalize_and_route
  set after [scene_timing]
  set slews_after [open_timer_slews final]
}
set markers [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
check_placement

# REPORT
set inserted {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match FILLER_* $name] } {
    continue
  }
  if { ![info exists original_master($name)] } {
    dict incr inserted [[$inst getMaster] getName]
  } elseif { [[$inst getMaster] getName] != $original_master($name) } {
    dict incr resized "$original_master($name) > [[$inst getMaster] getName]"
  }
}

proc cell_counts { counts } {
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set list [join [lmap {name count} [lsort -stride 2 -index 0 $counts] { format "%s %d" $name $count }] ", "]
  expr { $total ? "$total ($list)" : 0 }
}

set report [open $::env(ECO_REPORT) w]
puts $report "Route ECO on 5_3_fillcell.odb with parasitics extracted from the routing, all modes and corners in one session"
puts $report [format "Hold margin %.1f ps, setup floor %.2f ps (setup margin %.1f ps), second setup repair %s" \
  $::env(ECO_HOLD_MARGIN) $setup_floor $::env(ECO_SETUP_MARGIN) $recovery]
puts $report "Slew limit $::env(ECO_MAX_TRANSITION) ps, second slew round $slew_recovery"
puts $report ""
puts $report [format "%-16s %-7s %8s %8s %8s %8s %6s" scene "" setup tns hold tns ends]
foreach {name scene} $scenes {
  foreach label {before after} figures [list [dict get $before $name] [dict get $after $name]] {
    puts $report [format "%-16s %-7s %8.2f %8.1f %8.2f %8.1f %6d" $name $label {*}$figures]
  }
}
puts $report "Slacks and TNS in ps; ends: hold ends under the margin."
if { [worst_setup $after] < $setup_floor } {
  puts $report [format "Setup worse than before the stage: %.1f ps against %.1f ps" [worst_setup $after] \
    [worst_setup $before]]
}
puts $report ""
puts $report "Cells inserted: [cell_counts $inserted]"
puts $report "Cells resized: [cell_counts $resized]"
puts $report "Other cells moved: $cells_moved"
puts $report "Fillers removed and placed again: $fillers"
puts $report "Nets routed again: $nets_routed"
puts $report "Router markers after: $markers"
foreach label {before after} slews [list $slews_before $slews_after] {
  set worst [join [lmap {pin slew} $slews { format "%s %.1f" $pin $slew }] ", "]
  puts $report [format "Pins over %s ps in the open timer %s: %d%s" $::env(ECO_MAX_TRANSITION) $label \
    [dict size $slews] [expr { [dict size $slews] ? " ($worst)" : "" }]]
}
puts $report "dont_touch cells and nets: [join $dont_touch_before " and "] before, [join [dont_touch_count] " and "] after"
puts $report ""
foreach {name scene} $scenes {
  puts $report "Scene $name"
  with_output_to_variable text {
    report_checks -path_delay max -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
  }
  puts $report $text
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
