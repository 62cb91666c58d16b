# Constraints, macros and supplies of the flow's last database

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no objects).*$} $messages]
check [expr {[llength $unmatched] == 0}] "every constraint matches ([llength $unmatched] do not)"
foreach line $unmatched {
  puts "  $line"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set messages [sta::redirect_string_end]
set listed -1
regexp {There (?:is|are) (\d+) unconstrained endpoint} $messages -> listed
if {$listed < 0 && ![regexp {no unconstrained endpoints} $messages]} {
  set listed [llength [split $messages "\n"]]
}

# A forwarded clock's output port is the source of its generated clock, and
# the data outputs are timed against it, so the timer lists it as an
# endpoint without an output delay. Every other listed name counts.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || [string match "There *" $name]} {
    continue
  }
  if {$name in $clock_sources} {
    puts "note: forwarded clock port $name is a clock source, not a data endpoint"
    continue
  }
  lappend unconstrained $name
}
check [expr {[llength $unconstrained] == 0 && $listed <= [llength $unconstrained] + [llength $clock_sources]}] \
  "no unconstrained endpoint ([llength $unconstrained])"
foreach name [lrange $unconstrained 0 20] {
  puts "  $name"
}

# macros placed, fixed, inside the core and apart
set core [$block getCoreArea]
set boxes {}
set overlaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$inst getOrient] in {R0 MX} && $inside}] \
    "[$inst getName] [$inst getPlacementStatus] [$inst getOrient], inside the core"
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend overlaps "[$inst getName] on $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check [expr {[llength $overlaps] == 0}] "no macro on another ([join $overlaps {, }])"

# supplies: every supply pin on a net, and each net one grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
check [expr {$floating == 0}] "every supply pin connected ($floating not)"
foreach net {VDD VSS} {
  check [expr {![catch {check_power_grid -net $net} message]}] "$net grid joined to every cell and macro"
}

puts "check_flow: $failures failed"
exit [expr {$failures > 0}]
