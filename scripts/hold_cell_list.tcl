# Hold cells of one stage database, a line each: name and cell
read_db $::env(HOLD_CELLS_DB)
set output [open $::env(HOLD_CELLS_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $output "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $output
