# Deliberate test bug: a chain of buffers is put in front of one input pin of a
# register, so that its clock or data arrives late. EDIT_INSTANCE is the start of
# the register's name, up to the suffix that synthesis added, and EDIT_PIN and
# EDIT_BUFFERS give the pin and the length of the chain.
set database build/layout/results/asap7/fpk_top/base/6_final.odb
if { [info exists ::env(FAULT_DATABASE)] } {
  set database $::env(FAULT_DATABASE)
}
read_db $database
set block [ord::get_db_block]

set found {}
foreach candidate [$block getInsts] {
  set name [string map {\\ {}} [$candidate getName]]
  if { $name == $::env(EDIT_INSTANCE) || [string first "$::env(EDIT_INSTANCE)\$" $name] == 0 } {
    lappend found $candidate
  }
}
if { [llength $found] != 1 } {
  error "[llength $found] instances named $::env(EDIT_INSTANCE)"
}
set inst [lindex $found 0]
set pin [$inst findITerm $::env(EDIT_PIN)]
if { $pin == "NULL" || [$pin getNet] == "NULL" } {
  error "no connected pin $::env(EDIT_PIN) on $::env(EDIT_INSTANCE)"
}
set source [$pin getNet]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$inst getLocation] x y

# BUFFER CHAIN
$pin disconnect
set net $source
for { set index 0 } { $index < $::env(EDIT_BUFFERS) } { incr index } {
  set buffer [odb::dbInst_create $block $master late_pin_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block late_pin_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set net $output
}
$pin connect $net
global_connect
puts "$::env(EDIT_BUFFERS) buffers between [$source getName] and [$inst getName]/$::env(EDIT_PIN)"

write_db $database.edit
file rename -force $database.edit $database
