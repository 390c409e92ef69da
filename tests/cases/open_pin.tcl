# Deliberate test bug: one input pin of an instance is disconnected and left
# open, so that a macro's write clock no longer hangs on its clock tree.
# EDIT_INSTANCE and EDIT_PIN name the instance and the pin.
set database build/layout/results/asap7/fpk_top/base/6_final.odb
if { [info exists ::env(FAULT_DATABASE)] } {
  set database $::env(FAULT_DATABASE)
}
read_db $database
set block [ord::get_db_block]

set inst [$block findInst $::env(EDIT_INSTANCE)]
if { $inst == "NULL" } {
  error "no instance $::env(EDIT_INSTANCE)"
}
set pin [$inst findITerm $::env(EDIT_PIN)]
if { $pin == "NULL" || [$pin getNet] == "NULL" } {
  error "no connected pin $::env(EDIT_PIN) on $::env(EDIT_INSTANCE)"
}
set net [$pin getNet]
$pin disconnect
puts "[$inst getName]/$::env(EDIT_PIN) taken off [$net getName]"

write_db $database.edit
file rename -force $database.edit $database
