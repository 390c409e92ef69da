# PATH GROUPS
# Shift paths into scan inputs are left out: functional modes hold scan_en low
# and bound them by a maximum delay that counts no clock latency.
proc worst { label args } {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 {*}$args]
  set path ""
  foreach candidate $paths {
    if { ![string match */SI [get_full_name [get_property $candidate endpoint]]] } {
      set path $candidate
      break
    }
  }
  if { $path == "" } {
    error "$label: no path"
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-12s %8.1f ps  %s -> %s" $label $slack $start $end]
}

proc unit_pins { unit filter } {
  return [get_pins -of_objects [get_cells $unit/*] -filter $filter]
}

worst overall
foreach clock {core_clk tx_clk pclk cfg_clk} {
  worst $clock -to [get_clocks $clock]
}

# The slot-choice loop runs from the pool's ready registers through the picks
# back into the pool, and stage C from the B-stage half through the CRC or the
# FEC into the C-stage half.
worst loop -from [unit_pins u_pool "is_clock == 1"] -through [get_cells u_select/*] \
  -to [unit_pins u_pool "direction == input && is_clock != 1"]
set b_half [get_pins -of_objects [get_cells u_build/b_half_q*] -filter "is_clock == 1"]
set c_half [get_pins -of_objects [get_cells u_build/c_half_q*] -filter "direction == input && is_clock != 1"]
worst crc_stage -from $b_half -through [get_cells u_crc/*] -to $c_half
worst fec_stage -from $b_half -through [get_cells u_fec/*] -to $c_half
report_checks -path_delay max -group_path_count 10 -format end -digits 1
