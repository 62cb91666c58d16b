# SRAM clock pins no earlier than the core clock's registers
#
# The tree builder balances the SRAM clock pins with the registers, but it
# can leave one well ahead of every register: on a tree of cells up to 8
# units, the box memory of link A's labeler was clocked 158 ps before the
# earliest register, which took the core skew to 0.611 ns at the slow
# corner against its 0.6 ns limit (run record "Wire estimates, the
# placement's buffers and the clock tree's power"). Such a pin gets a
# buffer of its own ahead of it, one at a time and at most
# sram_clock_most a pin, while it arrives more than sram_clock_early
# before the earliest register of core_clk at the slow corner, on
# placement estimates and without the SDC's derates, as the skew check
# reads it. With both corners loaded the late arrival is the slow
# corner's; without derates a tree path's early and late arrival agree.

set ::sram_clock_early 0.02
set ::sram_clock_most 3
set ::sram_clock_cell sg13g2_buf_2

proc sram_clock_arrivals {} {
  set flop_early ""
  set macro_pins {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
    set cell [get_property [get_property $pin instance] ref_name]
    set clocks [get_property $pin clocks]
    if {[string match *gcp* $cell] || [llength $clocks] == 0 || "core_clk" ni [get_name $clocks]} {
      continue
    }
    set early [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13* $cell]} {
      lappend macro_pins [list [get_full_name $pin] $early]
    } elseif {$flop_early eq "" || $early < $flop_early} {
      set flop_early $early
    }
  }
  return [list $flop_early $macro_pins]
}

proc sram_clock_balance {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set added [dict create]
  for {set round 1} {$round <= $::sram_clock_most} {incr round} {
    lassign [sram_clock_arrivals] flop_early macro_pins
    if {$flop_early eq ""} {
      error "sram_clock: no register of core_clk found"
    }
    set moved 0
    foreach entry $macro_pins {
      lassign $entry pin early
      if {$early < $flop_early - $::sram_clock_early} {
        puts [format "sram_clock: %s at %.3f ns, %.3f before the earliest register" $pin $early [expr {$flop_early - $early}]]
        insert_buffer -load_pins [list $pin] -buffer_cell $::sram_clock_cell -buffer_name sram_clock_delay -net_name sram_clock_delayed
        dict incr added $pin
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
  lassign [sram_clock_arrivals] flop_early macro_pins
  foreach entry $macro_pins {
    lassign $entry pin early
    puts [format "sram_clock: %s at %.3f ns, earliest register %.3f ns, %d buffers" $pin $early $flop_early \
      [expr {[dict exists $added $pin] ? [dict get $added $pin] : 0}]]
  }
}
