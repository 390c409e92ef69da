# Deliberate test bug: one spare flop of a copied database is clocked from
# another tree. SPARE_CLOCK_FAULT picks which: status (the first flop of
# status group g3 on the gated core_clk branch, the default) or far (a flop
# of g81, whose nearest functional flops are gated and 64 um away, on the free
# branch).
if { ![info exists ::env(FAULT_DATABASE)] } {
  error "FAULT_DATABASE must name a copy of a layout database"
}
set database $::env(FAULT_DATABASE)
set fault [expr { [info exists ::env(SPARE_CLOCK_FAULT)] ? $::env(SPARE_CLOCK_FAULT) : "status" }]
read_db $database
set block [ord::get_db_block]

switch $fault {
  status {
    lassign {spare_g3_sdfh_0 u_core_gate/u_cell GCLK} name root pin
  }
  far {
    lassign {spare_g81_sdfh_0 u_core_test_mux/u_cell Y} name root pin
  }
  default {
    error "SPARE_CLOCK_FAULT must be status or far"
  }
}
set flop [$block findInst $name]
if { $flop == "NULL" } {
  error "no $name in $database"
}
set net [[[$block findInst $root] findITerm $pin] getNet]
set kept [$flop isDoNotTouch]
$flop setDoNotTouch 0
set clock [$flop findITerm CLK]
set old [[$clock getNet] getName]
$clock disconnect
$clock connect $net
$flop setDoNotTouch $kept
puts "$name clocked from [$net getName] instead of $old"

write_db $database.edit
file rename -force $database.edit $database
