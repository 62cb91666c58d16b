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

# Synthesis ties the test enable of the clock gates that it infers low,
# which would stop their registers in shift. They take the test enable of
# the unit clock gates in the RTL, which opens them in scan mode.
set gates {}
set gate_enable ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
    if {[string match u_core.u_cg_*.u_cell [$inst getName]]} {
      set gate_enable [[$inst findITerm SCE] getNet]
    }
  }
}
if {$gate_enable eq ""} {
  error "scan_swap: no unit clock gate gives the test enable"
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SCE]
  set tie_net [$test_enable getNet]
  set tied [expr {$tie_net eq "NULL"}]
  foreach iterm [expr {$tied ? {} : [$tie_net getITerms]}] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tied 1
    }
  }
  if {!$tied} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $gate_enable
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  incr opened
}
global_connect

puts "scan_swap: $swapped flops swapped, scan enable [$scan_enable getName]; $opened clock gates on test enable [$gate_enable getName]"
