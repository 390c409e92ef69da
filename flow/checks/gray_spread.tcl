source [file join [file dirname [info script]] timing_setup.tcl]

set spread_limit 400

# POINTERS
# name, launching clock, Gray register, first synchronizer stage
set pointers {
  {write core_clk u_txfifo/write_gray_q u_txfifo/u_write_pointer_sync/stage1_q}
  {read  tx_clk   u_txfifo/read_gray_q  u_txfifo/u_read_pointer_sync/stage1_q}
}

puts "\ngray spread: $check_mode, $check_corner corner, [file tail $::env(CHECK_DATABASE)], parasitics $parasitics"
puts [format "%-6s %-8s %3s %9s %9s %9s %9s  %s" pointer clock bit "rise min" "rise max" "fall min" "fall max" launch]
set failures 0
foreach pointer $pointers {
  lassign $pointer name clock register stage
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $stage]*/D]
  set bits [dict create]
  foreach pin $pins {
    if { [regexp {stage1_q\[(\d+)\]} [get_full_name $pin] -> bit] } {
      dict set bits $bit $pin
    }
  }
  if { [dict size $bits] != 6 } {
    puts "FAIL $name pointer: [dict size $bits] first-stage D pins found at $stage, expected 6"
    incr failures
    continue
  }

  # The arrival is the data's, from the launching edge at the clock's source,
  # with the constraints' derates. Early and late are each spread across bits
  # and both transitions, so that the latency common to all bits cancels.
  set early {}
  set late {}
  foreach bit [lsort -integer [dict keys $bits]] {
    set pin [dict get $bits $bit]
    lassign [edge_arrivals $pin $clock ^] rise_early rise_late fall_early fall_late
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set launch [expr { $path == "" ? "none" : [get_full_name [$path startpoint]] }]
    set times [list $rise_early $rise_late $fall_early $fall_late]
    set shown [lmap time $times { expr { $time == "" ? "-" : [format %.1f $time] } }]
    puts [format "%-6s %-8s %3d %9s %9s %9s %9s  %s" $name $clock $bit {*}$shown $launch]
    if { "" in $times } {
      puts "FAIL $name pointer bit $bit: no arrival from $clock for one transition"
      incr failures
      continue
    }
    if { ![string match "$register*" $launch] } {
      puts "FAIL $name pointer bit $bit: launched from $launch, not from $register"
      incr failures
    }
    lappend early $rise_early $fall_early
    lappend late $rise_late $fall_late
  }
  if { [llength $late] == 0 } {
    continue
  }
  set early_spread [expr { [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early] }]
  set late_spread [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
  set spread [expr { max($early_spread, $late_spread) }]
  set verdict [expr { $spread < $spread_limit ? "PASS" : "FAIL" }]
  if { $verdict == "FAIL" } {
    incr failures
  }
  puts [format "%-6s %-8s spread %.1f ps (early %.1f, late %.1f), limit %d: %s" \
    $name $clock $spread $early_spread $late_spread $spread_limit $verdict]
}

if { $failures > 0 } {
  puts "gray spread: FAIL in $check_mode at the $check_corner corner"
  exit 1
}
puts "gray spread: PASS in $check_mode at the $check_corner corner"
