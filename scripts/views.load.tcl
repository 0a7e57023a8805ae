# Shared loading of the lane view checks

source [file join [file dirname [info script]] flat_timing.load.tcl]
source [file join [file dirname [info script]] annotation.tcl]

# Check that every loaded driver has its wire
proc check_annotation {spef} {
  require_annotated $spef
  say "read $spef, every loaded driver annotated"
}

# Pick the worst of the paths found, one for each path group
proc worst_path {paths} {
  set found ""
  foreach path $paths {
    if {$found eq "" || [$path slack] < [$found slack]} {
      set found $path
    }
  }
  return $found
}

# List the slack, arrival, start and end of a path
proc path_figures {path} {
  if {$path eq ""} {
    return [list none none none none]
  }
  return [list [format %.5f [expr {[$path slack] * 1e9}]] [format %.5f [expr {[$path data_arrival_time] * 1e9}]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
