set liberty $::env(HANDOFF_LIBERTY)
set sdc_file $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)

# The model names the divided clock's source and port in its header.
set channel [open $liberty]
set header [gets $channel][gets $channel]
close $channel
if { ![regexp {The arcs from (\S+) to (\S+), through the divide-by-(\d+) register} $header -> source port divide] } {
  error "no forwarded clock arcs named in the header of $liberty"
}

# PARENT
# A parent with the block's clock pins on ports of the same names, so that the
# hand-off SDC's clock lines apply unchanged.
read_liberty $liberty
file mkdir $work
set netlist [file join $work [file rootname [file tail $liberty]]_parent.v]
set output [open $netlist w]
puts $output "module handoff_parent ($source, $port);\n  input $source;\n  output $port;"
puts $output "  $::env(DESIGN_NAME) u_block (.$source\($source\), .$port\($port\));\nendmodule"
close $output
read_verilog $netlist
link_design handoff_parent

set channel [open $sdc_file]
set sdc_lines [split [read $channel] \n]
close $channel
set source_line [lsearch -inline -regexp $sdc_lines "^create_clock -name $source "]
set port_line [lsearch -inline -regexp $sdc_lines "^create_generated_clock -name $port "]
if { $source_line == "" || $port_line == "" } {
  error "no clock lines for $source and $port in $sdc_file"
}

# ARC
# The arc as a data path from the source clock, at the constraints' load and
# without derates, as the model has it. The timer's with_output_to_variable
# runs its body inside a procedure, so each report is given as a list with its
# objects already found.
puts "sdc: $source_line"
eval $source_line
set_propagated_clock [all_clocks]
set_load 10 [get_ports $port]
set_output_delay 0 -clock $source [get_ports $port]
foreach side {max min} {
  foreach edge {rise fall} {
    with_output_to_variable text [list report_checks -${edge}_to [get_ports $port] -path_delay $side \
      -format full -digits 3 -fields {slew cap}]
    puts $text
    if { ![regexp -line "^\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+ \[v^\] u_block/$port " $text -> delay] } {
      error "no $side $edge path from $source through u_block/$port"
    }
    puts "arc $source to $port, $side $edge: $delay ps"
  }
}

# DIVIDED CLOCK
# The hand-off SDC's clock lines, with the clock propagated through the arc.
unset_output_delay -clock $source [get_ports $port]
puts "sdc: $port_line"
eval $port_line
set_propagated_clock [all_clocks]
report_clock_properties
with_output_to_variable text [list report_arrival -digits 3 [get_ports $port]]
puts $text
if { ![regexp -line "\\($port \\^\\) r (\\S+):(\\S+)" $text -> rise_early rise_late]
     || ![regexp -line "\\($port v\\) r \\S+ f (\\S+):(\\S+)" $text -> fall_early fall_late] } {
  error "no rising and falling arrival of the clock $port at its port"
}
puts "clock $port at its port: rising edge $rise_early early, $rise_late late; falling edge $fall_early early, $fall_late late"
