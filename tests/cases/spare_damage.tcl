# Deliberate test bug: one spare cell of the placed database is damaged.
# SPARE_DAMAGE picks how: moved (two sites east, the default), resized,
# removed, or used (its output drives a functional flop's data input).
set database build/layout/results/asap7/fpk_top/base/3_place.odb
if { [info exists ::env(FAULT_DATABASE)] } {
  set database $::env(FAULT_DATABASE)
}
set damage [expr { [info exists ::env(SPARE_DAMAGE)] ? $::env(SPARE_DAMAGE) : "moved" }]
read_db $database
set block [ord::get_db_block]

set spare [$block findInst spare_g4_nand2_0]
if { $spare == "NULL" } {
  error "no spare_g4_nand2_0 in $database"
}
$spare setDoNotTouch 0
switch $damage {
  moved {
    lassign [$spare getLocation] x y
    $spare setPlacementStatus PLACED
    $spare setLocation [expr { $x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth] }] $y
    $spare setPlacementStatus FIRM
  }
  resized {
    $spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
  }
  removed {
    [[$spare findITerm A] getNet] setDoNotTouch 0
    odb::dbInst_destroy $spare
    [$block findNet spare_g4_tielo_0_low] setDoNotTouch 1
  }
  used {
    set net [odb::dbNet_create $block spare_g4_nand2_0_y]
    [$spare findITerm Y] connect $net
    foreach inst [$block getInsts] {
      if { [string match u_regs/cfg_rdata* [$inst getName]] } {
        set input [$inst findITerm D]
        $input disconnect
        $input connect $net
        break
      }
    }
  }
  default {
    error "unknown damage $damage"
  }
}
if { $damage != "removed" } {
  $spare setDoNotTouch 1
}
puts "spare_g4_nand2_0 $damage"

write_db $database.edit
file rename -force $database.edit $database
