# Hand-off session procedures

fconfigure stdout -buffering line

# Work in the hand-off work folder, so that no tool file lands in the flow's
file mkdir $::env(HANDOFF_WORK)
cd $::env(HANDOFF_WORK)

# Return the files that a variable names, and stop if one is missing or empty
proc handoff_input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "handoff: $name names no file"
  }
  foreach path $::env($name) {
    if {![file isfile $path] || [file size $path] == 0} {
      error "handoff: missing input $path ($name)"
    }
  }
  return $::env($name)
}

# Return the file that a variable names, with its folder made and no old copy left
proc handoff_output {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "handoff: $name names no file"
  }
  set path $::env($name)
  file mkdir [file dirname $path]
  file delete $path
  return $path
}

# Stop unless the file was written and holds something
proc handoff_written {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "handoff: $path was not written or is empty"
  }
  puts "handoff: wrote $path ([file size $path] bytes)"
}
