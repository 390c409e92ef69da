source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

puts "worst setup paths (ps), placement, ideal clocks"
source [file join [file dirname [info script]] path_groups.tcl]
