# Shared loading of the lane view checks

source [file join [file dirname [info script]] flat_timing.load.tcl]

# Check that every loaded driver has its wire
# Unused flop outputs, unused SRAM outputs and unconnected input ports have no wire to annotate.
proc check_annotation {spef} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no count of unannotated drivers after reading $spef"
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "the annotation report names $name, which is no pin of the design"
    }
    if {[$pin net] eq "NULL"} {
      continue
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && ([$other is_load] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    puts [join [lrange $bare 0 19] \n]
    error "[llength $bare] loaded drivers have no parasitics in $spef"
  }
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
