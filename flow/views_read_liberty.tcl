# Read-back of one Liberty model: its ports, and the model timed in a wrapper

read_liberty $::env(VIEWS_MODEL)
set design $::env(VIEWS_DESIGN)
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  error "views: no cell $design in $::env(VIEWS_MODEL)"
}

# Ports, bit by bit
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
    dict set widths $bus [expr {max($bit + 1, $width)}]
  } elseif {![dict exists $widths $name]} {
    dict set widths $name 0
  }
  dict set directions [regsub {\[.*} $name {}] [get_property $pin direction]
}
set bits 0
dict for {name width} $widths {
  incr bits [expr {max($width, 1)}]
}
if {$bits != $::env(VIEWS_PORTS)} {
  error "views: $design has $bits ports in its model, the layout has $::env(VIEWS_PORTS)"
}

# Wrapper
set ports {}
set declarations {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend ports $name
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $::env(VIEWS_WORK)/wrapper.v
set output [open $wrapper w]
puts $output "module views_wrapper ([join $ports {, }]);"
puts $output [join $declarations \n]
puts $output "  $design u_chip ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design views_wrapper

# Clock to result pad at the board load
create_clock -name core_clk -period 8.6955 [get_ports core_clk]
set_load 10.0 [all_outputs]
set_output_delay 0 -clock core_clk [get_ports {result_data[0]}]
with_output_to_variable report {
  report_checks -path_delay max -to [get_ports {result_data[0]}] -format end
}
puts $report
if {![regexp {result_data\[0\] \(output\)\s+(\S+)\s+(\S+)} $report -> required arrival]} {
  error "views: no path from core_clk to result_data\[0\] in the model"
}
puts "views: liberty $::env(VIEWS_CORNER) cell $design, $bits ports, core_clk to result_data\[0\] $arrival ns"
