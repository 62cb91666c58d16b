# Liberty timing model of the chip at one corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Functional constraints without board drivers and loads
# The model's tables already span input slew and output load, and a
# driving cell here would be counted into every arc of the model.
set text ""
foreach sdc $::env(VIEWS_SDC) {
  set input [open $sdc]
  append text [read $input] \n
  close $input
}
set model_sdc [open $::env(VIEWS_MODEL_SDC) w]
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if {![regexp {^\s*(set_driving_cell|set_load)\M} $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# The model would otherwise carry the clocks' source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [[ord::get_db_block] getName]_$::env(VIEWS_CORNER) $::env(VIEWS_MODEL)
