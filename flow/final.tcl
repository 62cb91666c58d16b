# Final report

# The final extraction takes the tools' own options too
if {[info exists ::env(EXTRACT_TOOL_ARGS)] && $::env(EXTRACT_TOOL_ARGS) ne ""} {
  rename extract_parasitics extract_parasitics_base
  proc extract_parasitics {args} {
    extract_parasitics_base {*}$args {*}$::env(EXTRACT_TOOL_ARGS)
  }
}

# port nets out of the final SPEF
source [file join [file dirname [info script]] port_parasitics.tcl]
rename write_spef write_spef_base
proc write_spef {file args} {
  write_spef_base {*}$args $file
  drop_port_parasitics $file
}
