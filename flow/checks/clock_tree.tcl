source [file join [file dirname [info script]] timing_setup.tcl]

# LIMITS
set skew_limit 60
set insertion_limits [dict create slow [dict create core_clk 380 tx_clk 450]]

# Arrivals are nominal: the derates widen early against late at every pin and
# would count as skew.
unset_timing_derate

# SINKS
# A pin that several clocks reach belongs to the one generated last, so the
# registers behind the rate mux are tx_clk's and not pclk's.
set precedence {tx_clk pclk_div2 pclk core_clk cfg_clk}
set clocks {}
foreach clock $precedence {
  if { [llength [get_clocks -quiet $clock]] > 0 } {
    lappend clocks $clock
  }
}

set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] [list register $pin]
}

# A macro's clock pins are those that its Liberty model marks as clock. The
# timer's is_register_clock holds only for a pin with a clock-to-output arc,
# which leaves out every write clock.
set macro_ports [dict create]
set macro_pins {}
set unmodeled 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![dict exists $macro_ports $master] } {
    if { [llength [get_lib_cells -quiet $master]] == 0 } {
      puts "FAIL [$inst getName]: no Liberty model of $master"
      incr unmodeled
      continue
    }
    set ports {}
    foreach port [get_lib_pins -quiet $master/*] {
      if { [get_property $port is_clock] } {
        lappend ports [get_name $port]
      }
    }
    dict set macro_ports $master [lsort -unique $ports]
  }
  foreach port [dict get $macro_ports $master] {
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]/$port]]
    lappend macro_pins [list $master/$port [get_full_name $pin]]
    dict set sinks [get_full_name $pin] [list macro $pin]
  }
}

set arrivals [dict create]
set domains [dict create]
set unclocked 0
set left_out {}
dict for {name sink} $sinks {
  lassign $sink kind pin
  set reaching [lmap clock [get_property $pin clocks] { get_name $clock }]
  set domain ""
  foreach clock $clocks {
    if { $clock in $reaching } {
      set domain $clock
      break
    }
  }
  if { $domain == "" } {
    if { $kind == "macro" } {
      lappend left_out $name
    } else {
      incr unclocked
    }
    continue
  }
  dict set domains $name $domain
  set times [edge_arrivals $pin $domain ^]
  if { [lindex $times 0] == "" } {
    puts "FAIL $name: no rising arrival of $domain"
    dict lappend arrivals $domain [list $name $kind "" ""]
    continue
  }
  dict lappend arrivals $domain [list $name $kind [lindex $times 0] [lindex $times 1]]
}

# REPORT
# min, max and mean are late arrivals. early is the least early arrival, which
# falls below min where the timer finds a shorter path into the tree.
puts "\nclock tree: $check_mode, $check_corner corner, [file tail $::env(CHECK_DATABASE)], parasitics $parasitics"
puts "clock tree: $unclocked register clock pins reached by no clock of the list"

# MACRO CLOCK PINS
# Each Liberty clock pin of every macro in the netlist, by the clock that
# reaches it. One that no clock of the list reaches is in no figure below.
set macro_clocks {}
foreach clock $clocks {
  foreach entry $macro_pins {
    if { [dict exists $domains [lindex $entry 1]] && [dict get $domains [lindex $entry 1]] == $clock } {
      lappend macro_clocks $clock
      break
    }
  }
}
set columns [concat netlist $macro_clocks none]
set row_format "%-24s[string repeat { %9s} [llength $columns]]"
puts [format $row_format "macro pin" {*}$columns]
set counts [dict create]
foreach entry $macro_pins {
  lassign $entry port name
  set domain [expr { [dict exists $domains $name] ? [dict get $domains $name] : "none" }]
  dict incr counts "$port netlist"
  dict incr counts "$port $domain"
  dict incr counts "all netlist"
  dict incr counts "all $domain"
}
foreach port [concat [lsort -unique [lmap entry $macro_pins { lindex $entry 0 }]] all] {
  set row {}
  foreach column $columns {
    lappend row [expr { [dict exists $counts "$port $column"] ? [dict get $counts "$port $column"] : 0 }]
  }
  puts [format $row_format $port {*}$row]
}
foreach name [lsort $left_out] {
  puts "FAIL $name: macro clock pin reached by no clock of the list"
}

puts [format "%-10s %-8s %6s %6s %8s %8s %8s %8s %8s %8s  %s" \
  clock mode flops macros root min max mean skew early verdict]
set failures 0
foreach clock $clocks {
  if { ![dict exists $arrivals $clock] } {
    if { $clock in {core_clk tx_clk cfg_clk pclk} } {
      puts "FAIL $clock: no sinks"
      incr failures
    }
    continue
  }
  set late {}
  set early {}
  set counts [dict create register 0 macro 0]
  set missing 0
  set latest ""
  set earliest ""
  foreach sink [dict get $arrivals $clock] {
    lassign $sink name kind early_time late_time
    dict incr counts $kind
    if { $late_time == "" } {
      incr missing
      continue
    }
    lappend late $late_time
    lappend early $early_time
    if { $latest == "" || $late_time > [lindex $latest 1] } {
      set latest [list $name $late_time]
    }
    if { $earliest == "" || $late_time < [lindex $earliest 1] } {
      set earliest [list $name $late_time]
    }
  }
  set minimum [tcl::mathfunc::min {*}$late]
  set maximum [tcl::mathfunc::max {*}$late]
  set mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set skew [expr { $maximum - $minimum }]

  set problems {}
  if { $missing > 0 } {
    lappend problems "$missing sinks without arrival"
  }
  if { $skew > $skew_limit } {
    lappend problems "skew over $skew_limit"
  }
  if { [dict exists $insertion_limits $check_corner $clock] } {
    set limit [dict get $insertion_limits $check_corner $clock]
    if { $maximum > $limit } {
      lappend problems "insertion over $limit"
    }
  }
  set verdict [expr { [llength $problems] ? "FAIL [join $problems {, }]" : "PASS" }]
  if { [llength $problems] } {
    incr failures
  }
  # A generated clock's arrival at its own source pin, where its tree starts
  set root -
  set clock_object [get_clocks $clock]
  if { [$clock_object is_generated] } {
    set root [format %.1f [lindex [edge_arrivals [lindex [get_property $clock_object sources] 0] $clock ^] 1]]
  }
  puts [format "%-10s %-8s %6d %6d %8s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $clock $check_mode \
    [dict get $counts register] [dict get $counts macro] $root $minimum $maximum $mean $skew \
    [tcl::mathfunc::min {*}$early] $verdict]
  puts "           earliest [lindex $earliest 0], latest [lindex $latest 0]"
}

set problems {}
if { $unmodeled > 0 } {
  lappend problems "$unmodeled macros without a Liberty model"
}
if { [llength $left_out] > 0 } {
  lappend problems "[llength $left_out] of [llength $macro_pins] macro clock pins left out"
}
if { $failures > 0 } {
  lappend problems "$failures clocks outside the limits"
}
if { [llength $problems] > 0 } {
  puts "clock tree: FAIL, [join $problems { and }] in $check_mode at the $check_corner corner"
  exit 1
}
puts "clock tree: PASS in $check_mode at the $check_corner corner"
