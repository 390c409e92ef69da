# ARGUMENTS
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
# POOL_ENTRIES from the environment, if set, overrides the top's default.
set parameters {}
if {[info exists ::env(POOL_ENTRIES)] && $::env(POOL_ENTRIES) ne ""} {
    set parameters [list -parameter POOL_ENTRIES=$::env(POOL_ENTRIES)]
}
file mkdir $out_dir

# LIBRARIES
# Slow corner only. The cell libraries come first because the first sets the time
# unit (ps), and the macros, whose views are typical and in ns, come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# The platform's own exclusions, then every flop without a scan twin but the
# asynchronous-reset flop of the reset synchronizers, and latches.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFLQ* DHL* DLL*
}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that
# every RTL register has its own flop for the equivalence and crossing checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Every module is built once, alone, with the names and ports of the text, so
# cells carry their unit's name, the constraints find the clock cells and
# synchronizer stages under their instance paths, and an edit inside one unit
# leaves the netlists of the others as they were. The times at the units'
# borders come from the border budgets (SYNTH_BORDERS); without them each
# unit takes the synthesis's own guess of its share, as in the run that the
# budgets are made from.
set_keep_hierarchy -all -ports

# DESIGN
read_rtl -top fpk_top {*}$parameters $rtl_files
read_sdc -read_dir /opt/signoff constraints/func_64g.sdc

set_thread_count 8
set border_options {}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
    set border_options [list -borders $::env(SYNTH_BORDERS)]
}
# Area is recovered on paths with slack at the highest effort.
synthesize -effort max {*}$border_options

# RESULTS
write_netlist $out_dir/fpk_top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_borders > $out_dir/borders.txt

# CELLS BY UNIT AND THRESHOLD VOLTAGE
set units {}
set flavors {}
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    dict incr units $unit
    switch -glob [get_property $cell ref_name] {
        *_ASAP7_75t_SL { dict incr flavors SLVT }
        *_ASAP7_75t_L { dict incr flavors LVT }
        *_ASAP7_75t_R { dict incr flavors RVT }
        default { dict incr flavors macro }
    }
}
set total 0
dict for {unit count} $units { incr total $count }
set report [open $out_dir/units.txt w]
puts $report "parameters $parameters"
puts $report "total $total"
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-20s %8d" $unit [dict get $units $unit]]
}
foreach flavor {RVT LVT SLVT macro} {
    set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
    puts $report [format "%-20s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
