# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# Ideal clocks and no wires, so the figures compare netlists, not layouts.
read_verilog $::env(TIMING_NETLIST)
link_design fpk_top
read_sdc $::env(TIMING_SDC)

source [file join [file dirname [info script]] path_groups.tcl]
