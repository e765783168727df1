# Helpers of the project's own check sessions

proc fail_session {message} {
  puts "ERROR $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail_session "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    fail_session "missing file $path"
  }
  return $path
}
