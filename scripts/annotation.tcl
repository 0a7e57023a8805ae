# Parasitic annotation check

# Check that every loaded driver has its wire
# A driver that loads nothing has no wire to annotate: unused flop and SRAM outputs and unconnected input
# ports. Any other unannotated driver is an error, because its timing would rest on a zero wire.
proc require_annotated {spef} {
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
}
