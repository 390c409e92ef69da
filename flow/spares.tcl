source [file join [file dirname [info script]] spare_plan.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set plan [spares::plan $block]
set cells [dict get $plan cells]

# CELLS
dict for {name entry} $cells {
  lassign $entry kind master_name x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# TIES
# Every data input of a group goes low through its own bank's tie cell. The
# scan flops keep clock, scan enable and scan input open for the stitch, which
# clocks each from the tree of the flops around it.
dict for {name entry} $cells {
  if { [lindex $entry 0] == "tielo" } {
    set net [odb::dbNet_create $block ${name}_low]
    [[$block findInst $name] findITerm L] connect $net
  }
}
dict for {name entry} $cells {
  lassign $entry kind master_name x y orient group tie
  if { $tie == "" } {
    continue
  }
  set inst [$block findInst $name]
  set net [$block findNet ${tie}_low]
  if { $kind == "sdfh" } {
    [$inst findITerm D] connect $net
  } else {
    foreach iterm [signal_pins $inst INPUT] {
      $iterm connect $net
    }
  }
}
global_connect

# Gates, ties and tie nets are kept from every later step. The flops stay free
# until their tree is built, because the tree builder stops on a kept sink.
dict for {name entry} $cells {
  if { [lindex $entry 0] == "tielo" } {
    [$block findNet ${name}_low] setDoNotTouch 1
  }
  if { [lindex $entry 0] != "sdfh" } {
    [$block findInst $name] setDoNotTouch 1
  }
}

set kinds [dict create]
dict for {name entry} $cells {
  dict incr kinds [lindex $entry 0]
}
set status_groups {}
dict for {group entry} [dict get $plan groups] {
  if { [lindex $entry 2] } {
    lappend status_groups g$group
  }
}
puts "Spare cells: [dict size $cells] in [dict size [dict get $plan groups]] groups, status groups\
  [join $status_groups {, }], [join [lmap {kind count} $kinds { list $count $kind }] {, }]"
