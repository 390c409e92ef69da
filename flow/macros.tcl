source [file join [file dirname [info script]] macro_plan.tcl]

dict for {name place} $macro_plan {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}
