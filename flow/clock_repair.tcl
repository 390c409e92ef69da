set block [ord::get_db_block]

# SPARE FLOPS
# They are sinks of the tree now, so repair may no longer size them.
foreach inst [$block getInsts] {
  if { [string match spare_*_sdfh_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# DIVIDER AT THE ROOT
# The divider flop takes pclk from the test mux and not from a leaf of the
# tree, so the divided clock, and tx_clk at 32 GT/s, start about as early as
# the fast branch. From a leaf, pclk_div2 reached the rate mux after the next
# falling edge of pclk and failed its gating check.
set divider_clock [[$block findInst {u_txclk/divider_q$_SDFF_PP0_}] findITerm CLK]
set root_net [[[$block findInst u_txclk/u_test_mux/u_cell] findITerm Y] getNet]
$divider_clock disconnect
$divider_clock connect $root_net

# LINE-RATE ROOT WITHOUT A TREE
# The pclk pin, the line-rate test mux and the divider stand together in the
# line-rate unit's box, with that unit's ten pclk flops and the two gates.
# The tree builder padded the pclk flops with a chain of seven buffers, to
# meet the tx_clk sinks behind the fast gate, which put them 156 ps after the
# divider at the slow corner, and gave the pin and the divided clock's two
# sinks buffers of their own. Those nets are driven straight, so pclk's sinks
# arrive together and the divided clock reaches the rate mux sooner.
proc tree_leaves { net } {
  set leaves {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match clkbuf_* [$inst getName]] && [[$inst getMaster] getType] == "CORE" } {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lassign [tree_leaves [$output getNet]] below_leaves below_buffers
          lappend leaves {*}$below_leaves
          lappend buffers {*}$below_buffers
        }
      }
    } else {
      lappend leaves $iterm
    }
  }
  list $leaves $buffers
}

proc drive_straight { net } {
  lassign [tree_leaves $net] leaves buffers
  set block [ord::get_db_block]
  foreach iterm $leaves {
    if { [$iterm getNet] != $net } {
      # Lockup latches are kept from repair, but not from their clock.
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $kept
    }
  }
  set nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach below $nets {
    if { [llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0 } {
      odb::dbNet_destroy $below
    }
  }
  puts "[$net getName]: [llength $leaves] sinks driven straight, [llength $buffers] tree buffers removed"
}

drive_straight [[$block findBTerm pclk] getNet]
drive_straight $root_net
drive_straight [[[$block findInst u_txclk/u_divider_buffer/u_cell] findITerm Y] getNet]

# The divider's output also feeds the next flop of its scan chain, and repair
# pads no net that carries a clock, so that scan input gets a buffer of its own
# for hold repair to work on.
set divider_output [get_pins {u_txclk/divider_q$_SDFF_PP0_/QN}]
set scan_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects $divider_output]] {
  if { [string match */SI [get_full_name $pin]] } {
    lappend scan_loads $pin
  }
}
if { $scan_loads != {} } {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $scan_loads -buffer_name divider_scan \
    -net_name divider_scan
}

# Nets from a port through its buffers and inverters, and those cells
proc port_tree { port } {
  set tree_nets {}
  set tree_cells {}
  set nets [get_nets -of_objects [get_ports $port]]
  while { [llength $nets] > 0 } {
    set next_nets {}
    foreach net $nets {
      lappend tree_nets $net
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if { [regexp {^(BUF|INV)} [get_property $cell ref_name]] } {
          lappend tree_cells $cell
          lappend next_nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next_nets
  }
  list $tree_nets $tree_cells
}

# SCAN MODE NETS
# scan_mode is held by case analysis in every mode, so repair leaves its nets
# alone, and sign-off still checks their slew. It is freed for one repair
# before the constraints are read again, and its nets then stay as built, as
# gate copies on them took the slew to 494 ps.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
lassign [port_tree scan_mode] scan_mode_nets scan_mode_cells
set_dont_touch $scan_mode_nets
set_dont_touch $scan_mode_cells

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
set_mode func_64g
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# tx_clk is traced only through the gates of the rate mux. Traced through the
# divider flop as well, its late latency counted the slow branch and came out
# a whole pclk cycle too long.
create_generated_clock -name tx_clk -combinational -source [get_ports pclk] -master_clock pclk \
  -divide_by 1 [get_pins u_txclk/u_rate_mux/u_cell/Y]
set_propagated_clock [all_clocks]

# OTHER MODES
# Sign-off times func_32g and scan_shift too, whose hold misses func_64g
# does not show, so each is read as a mode of its own at both corners and
# repair works on all six scenes. A mode's scenes stand before its SDC is
# read, so that the port budgets find the tree's arrivals.
foreach sdc $::env(EXTRA_MODE_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

set_mode func_64g

# SCAN CLOCK AHEAD OF THE TEST MUXES
# scan_clk is a clock in scan_shift alone. Repair took its nets ahead of the
# test muxes for data and buffered them, which put the core tree 30 ps behind
# the line-rate tree in shift, so those nets and their buffers stay as built.
lassign [port_tree scan_clk] scan_clock_nets scan_clock_cells

# In shift the forwarded clock is data, timed against the mean arrival at
# the core registers, and the line-rate tree reached it 20 ps early at the
# fast corner. Three buffers on the scan input of the line-rate test mux hold
# it back, and hold repair then pads the paths into the line-rate flops.
set tx_scan_pin {}
foreach pin [get_pins u_txclk/u_test_mux/u_cell/*] {
  if { [lsearch -exact $scan_clock_nets [get_nets -of_objects $pin]] >= 0 } {
    set tx_scan_pin $pin
  }
}
foreach index {0 1 2} {
  lappend scan_clock_cells [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $tx_scan_pin \
    -buffer_name tx_scan_delay -net_name tx_scan_delay]
  lappend scan_clock_nets [get_nets -of_objects $tx_scan_pin]
}
set_dont_touch $scan_clock_nets
set_dont_touch $scan_clock_cells

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
