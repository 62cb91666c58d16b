# Hold slack of the routed ECO's view against sign-off's, endpoint by endpoint

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE_DB) $::env(HOLD_STAGE_SDC)
set_propagated_clock [all_clocks]

# The ECO's own view: its nominal extraction and every mode at the slow
# and the fast corner, as eco.tcl reads them. Without an extraction the
# tree stage's view, on placement estimates, as post_cts.tcl reads it.
source $::env(HOLD_INPUTS)/scan_hold.tcl
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  all_mode_scenes $::env(HOLD_INPUTS) $::env(HOLD_SPEF)
} else {
  all_mode_scenes $::env(HOLD_INPUTS)
  estimate_parasitics -placement
}

set out_dir $::env(HOLD_OUT)
file mkdir $out_dir
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set modes {func shift capture bist}

proc pin_key {name} {
  string map {\\ {}} $name
}

proc percentile {sorted fraction} {
  set count [llength $sorted]
  set index [expr {min($count - 1, int(ceil($fraction * $count)) - 1)}]
  lindex $sorted [expr {max($index, 0)}]
}

# flow side
foreach mode $modes {
  set_mode $mode
  foreach {corner signoff_corner} $corners {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set flow_slack [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes $scene \
        -group_path_count 10000000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      dict set flow_slack [pin_key [get_full_name $pin]] \
        [list [expr {[$path_end slack] * 1e9}] [$path_end check_role] [$pin is_top_level_port]]
    }
    set flow($mode,$corner) $flow_slack
    puts "hold_difference: $mode $corner, [dict size $flow_slack] flow endpoints"
  }
}

# sign-off side, from its own endpoint table of the same layout
set summary [open $out_dir/summary.txt w]
set pairs [open $out_dir/pairs.tsv w]
puts $pairs [join {mode corner role port endpoint startpoint flow_ns signoff_ns difference_ns} \t]
foreach mode $modes {
  foreach {corner signoff_corner} $corners {
    set table $::env(HOLD_SIGNOFF)/$mode/$signoff_corner/sta.tsv
    if {![file readable $table]} {
      error "hold_difference: no sign-off table $table"
    }
    set flow_slack $flow($mode,$corner)
    set input [open $table]
    set differences {}
    set near {}
    set worst {}
    set signoff_only 0
    set signoff_count 0
    while {[gets $input line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min"} {
        continue
      }
      incr signoff_count
      lassign [lrange $fields 2 6] role port signoff_ns endpoint startpoint
      set key [pin_key $endpoint]
      if {![dict exists $flow_slack $key]} {
        incr signoff_only
        continue
      }
      set flow_ns [lindex [dict get $flow_slack $key] 0]
      set difference [expr {$flow_ns - $signoff_ns}]
      lappend differences $difference
      # ends that a repair can bring near its margin
      if {$flow_ns < 0.3} {
        lappend near $difference
      }
      lappend worst [list $difference $flow_ns $signoff_ns $role $endpoint $startpoint]
      puts $pairs [join [list $mode $corner $role $port $endpoint $startpoint \
        [format %.4f $flow_ns] [format %.4f $signoff_ns] [format %.4f $difference]] \t]
    }
    close $input
    if {$signoff_count == 0 || [llength $differences] == 0} {
      error "hold_difference: $mode $corner, no endpoints matched"
    }
    set flow_only [expr {[dict size $flow_slack] - [llength $differences]}]

    puts $summary "$mode $corner: [llength $differences] endpoints matched, $signoff_only only in sign-off, $flow_only only in the flow"
    foreach {label values} [list all $differences "flow slack under 0.3 ns" $near] {
      if {[llength $values] == 0} {
        puts $summary "  $label: none"
        continue
      }
      set sorted [lsort -real $values]
      set sum 0.0
      foreach value $sorted {
        set sum [expr {$sum + $value}]
      }
      puts $summary [format "  %s: count %d, mean %+.4f, min %+.4f, p1 %+.4f, p50 %+.4f, p90 %+.4f, p99 %+.4f, p99.9 %+.4f, max %+.4f ns" \
        $label [llength $sorted] [expr {$sum / [llength $sorted]}] [lindex $sorted 0] \
        [percentile $sorted 0.01] [percentile $sorted 0.5] [percentile $sorted 0.9] \
        [percentile $sorted 0.99] [percentile $sorted 0.999] [lindex $sorted end]]
    }
    puts $summary "  flow more optimistic than sign-off (difference, flow, sign-off, role, end, start):"
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
      lassign $entry difference flow_ns signoff_ns role endpoint startpoint
      puts $summary [format "    %+.4f %.4f %.4f %s %s from %s" $difference $flow_ns $signoff_ns $role $endpoint $startpoint]
    }
  }
}
close $pairs
close $summary
puts [exec cat $out_dir/summary.txt]
