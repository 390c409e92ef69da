# Deliberate test bug: one flop of scan chain 0 is skipped in the placed database.
# The next flop of the stitch report takes the skipped flop's scan input, and the
# skipped flop's own is left open.
set database build/layout/results/asap7/fpk_top/base/3_place.odb
if { [info exists ::env(FAULT_DATABASE)] } {
  set database $::env(FAULT_DATABASE)
}
set report [expr { [info exists ::env(FAULT_BUILD)] ? $::env(FAULT_BUILD) : "build" }]/layout/reports/asap7/fpk_top/base/scan_chains.txt
read_db $database
set block [ord::get_db_block]

set chain {}
set lines [open $report]
while { [gets $lines line] >= 0 } {
  if { [llength $line] == 3 && [lindex $line 0] == "chain" && [lindex $line 1] == 0 } {
    lappend chain [lindex [split $line " "] 2]
  }
}
close $lines

set skipped [$block findInst [lindex $chain 10]]
set following [$block findInst [lindex $chain 11]]
if { $skipped == "NULL" || $following == "NULL" } {
  error "flops 10 and 11 of chain 0 not found in $database"
}
set input [$following findITerm SI]
set skipped_input [$skipped findITerm SI]
set net [$skipped_input getNet]
$input disconnect
$skipped_input disconnect
$input connect $net
puts "[$following getName] takes the scan input of [$skipped getName]"

write_db $database.edit
file rename -force $database.edit $database
