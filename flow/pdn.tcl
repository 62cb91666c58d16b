# Power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The ring meets the pad ring's core supply rails at every pad; the rails
# carry the supply in from the twelve core supply pads.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 6.0 -connect_to_pads -connect_to_pad_layers TopMetal2

# rails and straps
set strap_pitch 60.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring

# Denser straps: the matcher and the clock root both lie in the columns of
# the south slot, the clock root in its rows and the matcher anywhere
# between the parent tables and the box memories, next to the B queue. A
# second set at a quarter pitch puts a strap between every two there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_middle [expr {($core_x0 + double([$core xMax]) / $dbu) / 2}]
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu - $core_x0}]
  set x1 [expr {double([$box xMax]) / $dbu - $core_x0}]
  set y0 [expr {double([$box yMin]) / $dbu - $core_y0}]
  set y1 [expr {double([$box yMax]) / $dbu - $core_y0}]
  if {[string match *_2P_512x32_* $kind]} {
    if {$x0 + $core_x0 < $core_middle} {
      set slot_x0 $x1
    } else {
      set slot_x1 $x0
    }
    set slot_y1 $y1
  }
  if {[string match *_1P_256x16_* $kind]} {
    set middle_y0 $y1
  }
  if {[string match *_1P_256x64_* $kind] && [string match *labeler* [$inst getName]]} {
    set middle_y1 $y0
  }
}
set quarter [expr {$strap_pitch / 4}]
proc dense_straps {layer from to} {
  upvar strap_pitch pitch quarter quarter
  set first [expr {ceil(($from - $quarter) / $pitch) * $pitch + $quarter}]
  set count [expr {int(($to - $first) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer $layer -width 4.0 -pitch $pitch -offset $first \
    -number_of_straps $count
}
dense_straps TopMetal1 $slot_x0 $slot_x1
dense_straps TopMetal2 0.0 $slot_y1
dense_straps TopMetal2 $middle_y0 $middle_y1

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across the Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
