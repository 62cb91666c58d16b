# One CSV line, with fields quoted where they hold a comma or a quote
proc csv_line {fields} {
  set quoted {}
  foreach field $fields {
    if {[regexp {[",]} $field]} {
      set field "\"[string map {\" \"\"} $field]\""
    }
    lappend quoted $field
  }
  return [join $quoted ,]
}
