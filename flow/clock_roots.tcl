set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The tree is routed from M4 up, so it is estimated on M5 and not on the
# platform's average clock wire, which is two and a half times as resistive.
set_wire_rc -clock -layer M5

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centroid { iterms } {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  list [expr { round($x_sum / [llength $iterms]) }] [expr { round($y_sum / [llength $iterms]) }]
}

proc move_cell { name x y } {
  upvar block block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 921 "No clock cell $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CORE CLOCK ROOT
# The test mux and the root gate stand at the centroid of the registers and
# macros that they clock, so the tree below the gate is balanced from its middle.
set gate [$block findInst u_core_gate/u_cell]
set gated [clock_sinks [[$gate findITerm GCLK] getNet]]
set ungated [clock_sinks [[$gate findITerm CLK] getNet]]
lassign [centroid [concat $gated $ungated]] core_x core_y
move_cell u_core_gate/u_cell $core_x $core_y
move_cell u_core_test_mux/u_cell [expr { $core_x - round(1.0 * $dbu) }] $core_y
puts [format "Core clock root at %.2f %.2f um, %d gated and %d free sinks" \
  [expr { double($core_x) / $dbu }] [expr { double($core_y) / $dbu }] [llength $gated] [expr { [llength $ungated] - 1 }]]

# LINE-RATE CLOCK ROOT
# The line-rate clock unit is placed in its box by the pclk pin. Its test mux,
# divider, gates, rate mux and forwarding buffer move up to the pin itself, so
# that the tx_clk tree starts on the east edge and runs along the output strip.
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set die [$block getDieArea]
set tx_x [expr { [$die xMax] - round(6.0 * $dbu) }]
set tx_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
foreach name {
  u_txclk/u_test_mux/u_cell u_txclk/u_fast_gate/u_cell u_txclk/u_rate_mux/u_cell
  u_txclk/u_forward_buffer/u_cell u_txclk/u_slow_gate/u_cell u_txclk/u_divider_buffer/u_cell
  u_txclk/u_divider_test_mux/u_cell u_txclk/divider_q$_SDFF_PP0_
} {
  move_cell $name $tx_x $tx_y
}

# The divided clock's path from the pin to the rate mux counts twice in the
# tx_clk insertion at 32 GT/s: through the test mux, the divider flop, the
# divided branch's test mux, its buffer and the slow gate. Those cells take
# the fastest threshold voltage, and the divided branch's test mux the
# stronger of the two sizes.
set db [ord::get_db]
foreach name {
  u_txclk/u_test_mux/u_cell u_txclk/divider_q$_SDFF_PP0_ u_txclk/u_divider_test_mux/u_cell
  u_txclk/u_divider_buffer/u_cell u_txclk/u_slow_gate/u_cell u_txclk/u_fast_gate/u_cell
  u_txclk/u_rate_mux/u_cell u_txclk/u_forward_buffer/u_cell
} {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  regsub {^AO22x1_} $master {AO22x2_} fast
  regsub {_ASAP7_75t_[RL]$} $fast {_ASAP7_75t_SL} fast
  if { $fast != $master } {
    set fast_master [$db findMaster $fast]
    if { $fast_master == "NULL" } {
      utl::error FLW 922 "No cell $fast for $name"
    }
    $inst swapMaster $fast_master
  }
}
puts [format "Line-rate clock root at %.2f %.2f um" [expr { double($tx_x) / $dbu }] [expr { double($tx_y) / $dbu }]]

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_cells.tcl]
rebuild_scan_enable_tree $block

detailed_placement

# The moved cells leave long nets behind, the scan clock's among them.
estimate_parasitics -placement
repair_design
detailed_placement
