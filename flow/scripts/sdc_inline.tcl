# SDC text with every sourced project file inlined
# inline_sdc PATH ?DROP?: the text of PATH, with each 'source constraints/NAME.sdc' line replaced by
# that file's text, recursively, and lines that match the regular expression DROP left out.
proc inline_sdc {path {drop {}}} {
  set text ""
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> sourced]} {
      append text [inline_sdc $sourced $drop]
    } elseif {$drop eq "" || ![regexp $drop $line]} {
      append text "$line\n"
    }
  }
  close $handle
  return $text
}
