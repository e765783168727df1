# Helpers shared by the two sessions of the top's IR check

source [file join [file dirname [info script]] .. session.tcl]

proc read_lines {path} {
  set stream [open [need_file $path]]
  set lines [split [read $stream] "\n"]
  close $stream
  return $lines
}

proc need_number {value what} {
  if {![string is double -strict $value]} {
    fail_session "$what is '$value', not a number"
  }
  return $value
}

proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}
