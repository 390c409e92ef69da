# PENDING ROWS
# A target that is not met stands in signoff/pending under a key of the
# project's own, with its figure and cause. A check that fails under such a
# row is reported open and does not fail the run, and a row under which the
# check passes fails it, so that the row is removed once the target is met.
set pending_file [file normalize [file join [file dirname [info script]] .. .. signoff pending]]

proc pending_reason { key } {
  set channel [open $::pending_file]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if { [regexp {^(\S+)\s+(.+)$} $row -> row_key reason] && $row_key == $key } {
      return [string trim $reason]
    }
  }
  return ""
}

# Returns the verdict word: PASS, OPEN or FAIL.
proc pending_verdict { key ok } {
  set reason [pending_reason $key]
  if { $ok } {
    if { $reason != "" } {
      puts "FAIL pending row $key stands, but the check passes: remove it"
      return FAIL
    }
    return PASS
  }
  if { $reason != "" } {
    puts "OPEN $key: $reason"
    return OPEN
  }
  return FAIL
}

# Run alone (tclsh pending.tcl KEY PASSED), it prints the verdict for a check
# written in another language.
if { [info exists argv0] && [file normalize $argv0] == [file normalize [info script]] } {
  lassign $argv key passed
  puts [pending_verdict $key $passed]
}
