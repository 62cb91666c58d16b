# Pinout table of the final layout, written as reStructuredText

foreach lib $::env(PINOUT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(PINOUT_LEFS) {
  read_lef $lef
}
read_def $::env(PINOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]

# pads and their sides
set pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match PAD* $type] || $type eq "PAD_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  lappend pads [list $inst $side $x $y]
}

# Ring order
# Pad 1 is the northmost pad of the west side, and the count runs
# counterclockwise: down the west side, east along the south, up the east
# side and west along the north.
set ring {}
foreach {side index order} {west 3 -decreasing south 2 -increasing east 3 -increasing north 2 -decreasing} {
  set members [lsearch -all -inline -index 1 $pads $side]
  lappend ring {*}[lsort -integer -index $index $order $members]
}
if {[llength $ring] != 70} {
  error "pinout: [llength $ring] pads in the layout, the specification has 70"
}

# Scan chains from the stitching log
set heads [dict create]
set tails [dict create]
set log [open $::env(PINOUT_STITCH_LOG)]
while {[gets $log line] >= 0} {
  if {[regexp {^scan_order: chain ([0-9]+) from (\S+), [0-9]+ flops, out through (\S+)$} $line -> chain pad buffer]} {
    if {[dict exists $heads $chain]} {
      error "pinout: chain $chain stitched twice in the log"
    }
    dict set heads $chain $pad
    dict set tails $chain $buffer
  }
}
close $log
if {[dict size $heads] == 0} {
  error "pinout: no scan chain in $::env(PINOUT_STITCH_LOG)"
}

# BIST status
# The done and fail flops of the BIST unit are traced in the timer to the
# result pads, with the mode pins held as bist mode sets them. The result
# mux then passes only its mission input, and the constants of bist_mode
# block every other path. Both edges must arrive unchanged, so an odd
# number of inverters on the way fails too.
create_clock -name core_clk -period 8.696 [get_ports core_clk]
set_output_delay 0 -clock core_clk [get_ports {result_valid result_data[*]}]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

# pads as the interface's test modes place them
set status_flops {done result_data[0] fail result_data[1]}
set status_test own-bist-pads
set status_bench scripts/own_bist_pads_tb.sv
if {![file exists $status_bench]} {
  error "pinout: $status_bench, the check that reads the BIST status pads, is missing"
}

set status_pads [dict create]
dict for {flop expected} $status_flops {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_core\\.u_mbist\\.$flop\(\\\$\\S*\)?\$" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "pinout: [llength $registers] flops for BIST $flop (u_core.u_mbist.$flop) in the layout"
  }
  set register [lindex $registers 0]
  set outputs {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [$register getName]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $outputs] != 1} {
    error "pinout: BIST $flop flop [$register getName] has [llength $outputs] outputs"
  }
  set output_pin [get_pins [lindex $outputs 0]]

  set reached {}
  foreach edge {rise fall} arrival {^ v} {
    set ends [find_timing_paths -${edge}_through $output_pin -to [get_ports {result_valid result_data[*]}] \
      -group_path_count 100 -endpoint_path_count 1]
    foreach end $ends {
      set port [get_full_name [$end pin]]
      if {[$end end_transition] ne $arrival} {
        error "pinout: BIST $flop reaches $port inverted"
      }
      if {![regexp {^result_data\[([0-9]+)\]$} $port -> bit]} {
        error "pinout: BIST $flop reaches $port"
      }
      set mux_input "u_core.u_test_ctrl.g_result_mux\[$bit\].u_mux.u_cell/A0"
      set through_mux 0
      foreach pin [[$end path] pins] {
        if {[get_full_name $pin] eq $mux_input} {
          set through_mux 1
        }
      }
      if {!$through_mux} {
        error "pinout: BIST $flop reaches $port without passing $mux_input"
      }
      set select [get_pins "u_core.u_test_ctrl.g_result_mux\\\[$bit\\\].u_mux.u_cell/S"]
      if {[llength $select] != 1 || [sta::pin_sim_logic_value $select] ne "0"} {
        error "pinout: the select of g_result_mux\[$bit\] is not held at 0 in bist mode"
      }
      dict lappend reached $port $edge
    }
  }
  if {[dict size $reached] == 0} {
    error "pinout: BIST $flop ([$register getName]) reaches no result pad in bist mode"
  }
  if {[dict size $reached] != 1} {
    error "pinout: BIST $flop reaches [dict size $reached] pads: [dict keys $reached]"
  }
  set pad [lindex [dict keys $reached] 0]
  if {[llength [dict get $reached $pad]] != 2} {
    error "pinout: BIST $flop reaches $pad on its [dict get $reached $pad] edge alone"
  }
  if {$pad ne $expected} {
    error "pinout: BIST $flop reaches $pad, the interface puts it on $expected"
  }
  if {[dict exists $status_pads $pad]} {
    error "pinout: BIST done and fail both reach $pad"
  }
  dict set status_pads $pad "BIST $flop, read by $status_test"
  puts "pinout: BIST $flop from [$register getName] through g_result_mux\[$bit\] to $pad, both edges"
}

# Cells that drive a net, and the flops and cells behind it, a few levels deep
proc driver_cone {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lappend found [$inst getName]
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[driver_cone [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Scan inputs that a net reaches through buffers and the hold repair's
# delay cells
proc scan_inputs {net depth} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$inst getName]
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend found {*}[scan_inputs [[$inst findITerm X] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Dedicated test pins, as the interface's test modes use them
set dedicated {
  core_clk {scan clock, 25 MHz in shift and capture}
  scan_mode {1 selects the scan modes}
  scan_en {1 shifts, 0 captures}
  bist_mode {1 runs the memory BIST}
}

set rows {}
set scan_in_count [dict create]
set scan_out_count [dict create]
set number 0
foreach pad $ring {
  lassign $pad inst side x y
  incr number
  set master [[$inst getMaster] getName]
  set uses {}
  if {[regexp {^sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)$} $master -> supply]} {
    set name [string toupper $supply]
    set direction [expr {[string match *dd $supply] ? "power" : "ground"}]
    set kind [expr {[string match IO* $supply] ? "pad ring supply" : "core supply"}]
  } else {
    set net [[$inst findITerm pad] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "pinout: [$inst getName] reaches [llength $bterms] ports"
    }
    set bterm [lindex $bterms 0]
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    set kind signal
    if {[dict exists $dedicated $name]} {
      lappend uses [dict get $dedicated $name]
    }

    # chain heads: named in the log, and wired to exactly one scan input
    dict for {chain head} $heads {
      if {$head eq [$inst getName]} {
        set reached [scan_inputs [[$inst findITerm p2c] getNet] 100]
        if {[llength $reached] != 1} {
          error "pinout: chain $chain's input [$inst getName] reaches [llength $reached] scan inputs"
        }
        lappend uses "scan input, chain $chain"
        dict incr scan_in_count $chain
      }
    }

    # chain tails, found behind the output pad, and the BIST status
    if {$direction eq "output"} {
      set cone [driver_cone [[$inst findITerm c2p] getNet] 6]
      dict for {chain buffer} $tails {
        if {$buffer in $cone} {
          lappend uses "scan output, chain $chain"
          dict incr scan_out_count $chain
        }
      }
      if {[dict exists $status_pads $name]} {
        lappend uses [dict get $status_pads $name]
      }
    }
  }
  set centre [$block findInst IO_BOND_[$inst getName]]
  if {$centre eq "NULL"} {
    set box [$inst getBBox]
  } else {
    set box [$centre getBBox]
  }
  set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend rows [list $number $name $side $x $y $master $direction $kind [join $uses {; }]]
}

# every chain with one input and one output
set failed 0
dict for {chain head} $heads {
  set inputs [expr {[dict exists $scan_in_count $chain] ? [dict get $scan_in_count $chain] : 0}]
  set outputs [expr {[dict exists $scan_out_count $chain] ? [dict get $scan_out_count $chain] : 0}]
  puts "pinout: chain $chain, $inputs input and $outputs output pads"
  if {$inputs != 1 || $outputs != 1} {
    set failed 1
  }
}
if {$failed} {
  error "pinout: a chain without exactly one input and one output pad"
}

# table
set side_counts [dict create]
foreach row $rows {
  dict incr side_counts [lindex $row 2]
}
set output [open $::env(PINOUT_FILE) w]
puts $output ".. Generated by scripts/pinout.tcl (make pinout) from $::env(PINOUT_LAYOUT)"
puts $output ".. and the scan stitching log of the clock tree stage. Do not edit."
puts $output ""
puts $output "huacho-ccf pinout"
puts $output "================="
puts $output ""
puts $output "The die is [format %.2f [expr {double($die_width) / $dbu}]] um square with 70 pads:\
  [dict get $side_counts west] on the west side, [dict get $side_counts south] on the south,\
  [dict get $side_counts east] on the east and [dict get $side_counts north] on the north."
puts $output "Pads are numbered counterclockwise from the northmost pad of the west side."
puts $output "Coordinates are the centre of each bond pad, in um from the die's lower left corner."
puts $output "The last column gives a pad's use in the test modes. Scan chains are read from the"
puts $output "stitching log and traced in the layout. The BIST done and fail flops are traced"
puts $output "through the result multiplexer to their pads, with the mode pins held as bist mode"
puts $output "sets them. make $status_test reads both pads in bist mode on the final netlist,"
puts $output "once with a stuck SRAM read bit, so that fail must rise."
puts $output ""
puts $output ".. list-table::"
puts $output "   :header-rows: 1"
puts $output ""
foreach header {pad name side "x (um)" "y (um)" cell direction kind "test use"} {
  puts $output [expr {$header eq "pad" ? "   * - $header" : "     - $header"}]
}
foreach row $rows {
  for {set column 0} {$column < [llength $row]} {incr column} {
    set value [lindex $row $column]
    if {$value eq ""} {
      set value "\\ "
    } elseif {$column in {1 5}} {
      set value "``$value``"
    }
    puts $output [expr {$column == 0 ? "   * - $value" : "     - $value"}]
  }
}
close $output
puts "pinout: [llength $rows] pads, [dict size $heads] scan chains, written to $::env(PINOUT_FILE)"
