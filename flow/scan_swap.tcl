# Scan flop swap

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# The scan flop has two more pins than the plain one, so the master
# cannot be swapped in place: each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $::scan_cell_map $plain]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_cell_map $plain]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  $scan setDoNotTouch $dont_touch
  incr swapped
}
global_connect

puts "scan_swap: $swapped flops swapped, scan enable on [$scan_enable getName]"
