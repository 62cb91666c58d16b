# Slow-corner timing of a placed database, with estimated wires

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end

# worst endpoints with their start and logic depth
set count $::env(TIMING_PATHS)
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
  set slack [$path_end slack]
  if {$slack >= 0} {
    continue
  }
  set levels 0
  set pins [[$path_end path] pins]
  foreach pin $pins {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      incr levels
    }
  }
  set start [get_full_name [lindex $pins end]]
  foreach pin [lreverse $pins] {
    if {[regexp {/(Q|Q_N|[AB]_DOUT\[\d+\])$} [get_full_name $pin]]} {
      set start [get_full_name $pin]
      break
    }
  }
  puts [format "%8.3f  %3d levels  %s -> %s" [expr {$slack * 1e9}] [expr {$levels - 1}] $start \
    [get_full_name [$path_end pin]]]
}
