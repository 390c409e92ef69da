set output_file [lindex $argv 0]
set records [dict create]
set clock_periods [dict create]
set forwarded [dict create]
foreach record_file [lrange $argv 1 end] {
  set channel [open $record_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set head [lindex $lines 0]
  set mode [dict get $head mode]
  set corner [dict get $head corner]
  set calls {}
  foreach line [lrange $lines 1 end] {
    switch [lindex $line 0] {
      call { lappend calls [lindex $line 1] }
      clock { dict set clock_periods [lindex $line 1] [lindex $line 2] }
      forwarded { dict set forwarded $corner [dict get [lindex $line 1] clock] [lindex $line 1] }
      default { error "$record_file: unknown line $line" }
    }
  }
  dict set records $corner $calls
}
set corners [dict keys $records]
if { $corners != {slow fast} && $corners != {fast slow} } {
  error "records of the slow and the fast corner are needed, not $corners"
}
set calls [dict get $records slow]
if { [llength $calls] != [llength [dict get $records fast]] } {
  error "the corners' records differ in length"
}

# A list of port names, with whole buses as one pattern.
proc port_patterns { names } {
  set buses [dict create]
  set singles {}
  foreach name $names {
    if { [regexp {^(.+)\[([0-9]+)\]$} $name -> base bit] } {
      dict lappend buses $base $bit
    } else {
      lappend singles $name
    }
  }
  set patterns $singles
  dict for {base bits} $buses {
    set bits [lsort -integer -unique $bits]
    if { [lindex $bits 0] == 0 && [lindex $bits end] == [llength $bits] - 1 } {
      lappend patterns "$base\[*\]"
    } else {
      foreach bit $bits {
        lappend patterns "$base\[$bit\]"
      }
    }
  }
  return [lsort $patterns]
}

proc object_text { objects } {
  set types [lsort -unique [lmap object $objects { lindex $object 0 }]]
  set names [lmap object $objects { lindex $object 1 }]
  switch $types {
    Port { return "\[get_ports {[port_patterns $names]}\]" }
    Clock { return "\[get_clocks {$names}\]" }
    default { return "" }
  }
}

# Words of a call as SDC text, or "" where an object lies inside the block.
proc call_text { command words {skip {}} } {
  set text $command
  set skipping 0
  foreach word $words {
    lassign $word kind value
    if { $skipping } {
      set skipping 0
      continue
    }
    if { $kind == "text" && $value in $skip } {
      set skipping 1
      continue
    }
    if { $kind == "objects" } {
      set object [object_text $value]
      if { $object == "" } {
        return ""
      }
      append text " $object"
    } elseif { [string match -* $value] || [string is double -strict $value] } {
      append text " $value"
    } else {
      append text " [list $value]"
    }
  }
  return $text
}

proc word_after { words option } {
  set index [lsearch -exact $words [list text $option]]
  if { $index < 0 } {
    return ""
  }
  lassign [lindex $words [expr { $index + 1 }]] kind value
  return [expr { $kind == "objects" ? [lindex $value 0 1] : $value }]
}

proc comment_lines { text } {
  set lines {}
  set line "#"
  foreach word $text {
    if { [string length "$line $word"] > 90 } {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# CLOCKS
set port_clocks [dict create]
set generated [dict create]
foreach call $calls {
  set words [dict get $call words]
  switch [dict get $call command] {
    create_clock {
      dict set port_clocks [word_after $words -name] [lindex [lindex $words end] 1 0 1]
    }
    create_generated_clock {
      set divide [word_after $words -divide_by]
      dict set generated [word_after $words -name] [list [word_after $words -master_clock] \
        [expr { $divide == "" ? 1 : $divide }] [lindex $words end]]
    }
  }
}

proc root_clock { name } {
  set divide 1
  while { [dict exists $::generated $name] } {
    lassign [dict get $::generated $name] master factor
    set divide [expr { $divide * $factor }]
    set name $master
  }
  if { ![dict exists $::port_clocks $name] } {
    error "clock $name starts at no port"
  }
  return [list $name $divide]
}

set sections [dict create clocks {} controls {} budgets {} exceptions {} internal {}]
set last_comments [dict create]
proc add { section comments text } {
  set previous [expr { [dict exists $::last_comments $section] ? [dict get $::last_comments $section] : {} }]
  if { $comments != $previous } {
    set lines {}
    foreach comment $comments {
      lappend lines "# $comment"
    }
    dict lappend ::sections $section [join $lines \n]
    dict set ::last_comments $section $comments
  }
  dict lappend ::sections $section $text
}

set derates {}
foreach call $calls fast_call [dict get $records fast] {
  set command [dict get $call command]
  set words [dict get $call words]
  set comments [dict get $call comments]
  # Each corner has its own register nearest the mean arrival.
  set fast_words [dict get $fast_call words]
  set index [lsearch -exact $words {text -reference_pin}]
  if { $index >= 0 } {
    set fast_words [lreplace $fast_words [expr { $index + 1 }] [expr { $index + 1 }] [lindex $words [expr { $index + 1 }]]]
  }
  if { $command != [dict get $fast_call command] || $words != $fast_words } {
    error "the corners' records differ at $command, [dict get $call file] line [dict get $call line]"
  }
  switch $command {
    create_clock {
      add clocks $comments [call_text $command $words]
    }
    create_generated_clock {
      set target [lindex $words end]
      if { [lindex $target 0] != "objects" || [lindex $target 1 0 0] != "Port" } {
        continue
      }
      set name [word_after $words -name]
      lassign [root_clock $name] root divide
      set source [dict get $port_clocks $root]
      foreach corner {slow fast} {
        if { ![dict exists $forwarded $corner $name] } {
          error "no record of the forwarded clock $name in the $corner model"
        }
        if { [dict get $forwarded $corner $name model_arcs] == 0 } {
          error "the $corner model has no arc from $source to [dict get $forwarded $corner $name port]"
        }
      }
      set text "create_generated_clock -name $name -source \[get_ports $source\] -divide_by $divide [object_text [lindex $target 1]]"
      if { $divide > 1 } {
        set port [dict get $forwarded slow $name port]
        set lines [comment_lines "The timing model has the arcs from $source to $port through the\
          divide-by-$divide register, and the parent's timer propagates the clock through them. The timer\
          ignores a generated_clock group in Liberty, so the division is defined here. In the parent it\
          stands on the block instance's $port pin."]
        set text "[join $lines \n]\n$text"
      }
      add clocks $comments $text
    }
    set_case_analysis {
      add controls $comments [call_text $command $words]
    }
    set_input_delay -
    set_output_delay {
      set text [call_text $command $words -reference_pin]
      set slow_latency [dict get $call latency]
      if { $slow_latency != "" } {
        set fast_latency [dict get $fast_call latency]
        set budget ""
        foreach word $words {
          if { [lindex $word 0] == "text" && [string is double -strict [lindex $word 1]] } {
            set budget [lindex $word 1]
          }
        }
        set clock [word_after $words -clock]
        set reference [lindex [lindex $words [expr { [lsearch -exact $words {text -reference_pin}] + 1 }]] 1 0 1]
        set values [format {slow %.1f fast %.1f} [expr { $budget + $slow_latency }] [expr { $budget + $fast_latency }]]
        regsub " $budget " $text " \[dict get {$values} \$fpk_top_corner\] " text
        set fast_reference [lindex [lindex [dict get $fast_call words] [expr { [lsearch -exact $words {text -reference_pin}] + 1 }]] 1 0 1]
        set text "[format "# %s ps after %s reaches %s (slow) and %s (fast), %.1f and %.1f ps after the port" \
          $budget $clock $reference $fast_reference $slow_latency $fast_latency]\n$text"
      }
      add budgets $comments $text
    }
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path -
    set_clock_groups {
      set text [call_text $command $words]
      if { $text == "" } {
        set reason [lindex $comments 0]
        if { [lsearch -exact [dict get $sections internal] "# $reason"] < 0 } {
          dict lappend sections internal "# $reason"
        }
      } else {
        add exceptions $comments $text
      }
    }
    set_timing_derate {
      if { [lsearch -exact $words {text -cell_delay}] >= 0 && [lindex $words end 0] == "text" } {
        lappend derates [call_text $command $words]
      }
    }
  }
}

set output [open $output_file w]
puts $output "# Generated by make handoff: the constraints of $mode as the parent sees fpk_top, from constraints/$mode.sdc."
puts $output "# Budgets that count from a register clock of the block take the clock's arrival at the corner named by"
puts $output "# fpk_top_corner (slow or fast, slow when unset)."
puts $output "if { !\[info exists fpk_top_corner\] } {\n  set fpk_top_corner slow\n}"
foreach {section title} {clocks CLOCKS controls {MODE CONTROLS} budgets {PORT BUDGETS} exceptions {PORT EXCEPTIONS}} {
  puts $output "\n# $title"
  puts $output [join [dict get $sections $section] \n]
}
puts $output "\n# INSIDE THE BLOCK"
puts $output "# These exceptions name the block's own pins and are not written here. The timing model"
puts $output "# leaves out those with -to or -through, so its arcs there are tighter than the block's timing."
puts $output [join [dict get $sections internal] \n]
puts $output "\n# DERATES"
puts $output "# The model's check arcs carry the block's derates. Its delay arcs and clock tree paths"
puts $output "# are nominal, and the block's figures are those arcs with these derates:"
foreach derate $derates {
  puts $output "#   $derate"
}
close $output
