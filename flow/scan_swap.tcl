source [file join [file dirname [info script]] scan_cells.tcl]

set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [is_register $inst] } {
    incr registers
  }
}

# The scan flop has two more pins, so odb cannot swap the master in place: the
# flop is rebuilt under its own name with the same nets.
set block [ord::get_db_block]
set swapped 0
foreach candidate [scan_candidates] {
  lassign $candidate flop twin
  set name [$flop getName]
  set nets [dict create]
  foreach iterm [signal_pins $flop INPUT] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  foreach iterm [signal_pins $flop OUTPUT] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $flop rename "$name.replaced"
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $flop
  incr swapped
}
puts "Scan flops: $swapped of $registers registers swapped"

# Timing exceptions on the replaced flops' pins went with them, so the
# constraints are read again, from their own files, onto the scan flops.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
