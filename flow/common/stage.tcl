# Stage helpers

namespace eval flow {
  variable unmatched {}
  variable watching 0
  variable started [clock seconds]
}

proc flow::env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "the flow needs $name in the environment"
  }
  return [string trim $::env($name)]
}

proc flow::say {text} {
  puts "flow: $text"
}

proc flow::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Watch queries
# Every pattern of a constraint is looked up on its own while the SDC is read, so a pattern that matches
# nothing is caught even inside a list whose other patterns match. The originals stay in their namespace,
# where their own helpers are found.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$query ::sta::flow_original_$query
  proc ::sta::$query {args} [string map [list QUERY $query] {
    set result [::sta::flow_original_QUERY {*}$args]
    if {$::flow::watching && "-quiet" ni $args && "-of_objects" ni $args} {
      set words $args
      set options {}
      set patterns {}
      while {[llength $words]} {
        set words [lassign $words word]
        if {$word in {-filter -hsc}} {
          set words [lassign $words value]
          lappend options $word $value
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::sta::flow_original_QUERY -quiet {*}$options $pattern]]} {
          lappend ::flow::unmatched "QUERY $pattern"
        }
      }
    }
    return $result
  }]
  rename ::$query {}
  namespace eval :: [list namespace import ::sta::$query]
}

proc read_constraints {sdc} {
  set ::flow::unmatched {}
  set ::flow::watching 1
  try {
    read_sdc $sdc
  } finally {
    set ::flow::watching 0
  }
  foreach miss [lsort -unique $::flow::unmatched] {
    puts "flow: constraint matches nothing: $miss"
  }
  if {[llength $::flow::unmatched]} {
    error "[llength [lsort -unique $::flow::unmatched]] constraint patterns match nothing in $sdc"
  }
  flow::say "constraints read from $sdc"
}

# Load the kit
proc load_kit {} {
  read_lef [flow::env TECH_LEF]
  read_lef [flow::env CELL_LEF]
  foreach lef [flow::env MACRO_LEFS] {
    read_lef $lef
  }
  foreach lib [flow::env SLOW_LIBS] {
    read_liberty $lib
  }
}

proc load_parasitic_model {} {
  source [file join [flow::env PLATFORM_DIR] setRC.tcl]
}

# Open the previous stage
proc open_stage {} {
  load_kit
  read_db [flow::env FLOW_INPUT]
  read_constraints [flow::env FLOW_SDC]
  load_parasitic_model
  set_dont_use $::place_dont_use
  flow::say "opened [flow::env FLOW_INPUT]"
}

# Save this stage
proc save_stage {args} {
  set base [file join [flow::env FLOW_DIR] [flow::env FLOW_STAGE]]
  write_def $base.def
  if {"-netlist" in $args} {
    write_verilog $base.v
  }
  write_db $base.odb.part
  file rename -force $base.odb.part $base.odb
  flow::say "saved $base.odb after [expr {[clock seconds] - $::flow::started}] s"
}

# Look up cells and nets
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Measure and walk a path of points
# A path is a list of x and y pairs joined by straight runs, measured as the router runs them.
proc route_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

proc point_at {points arc} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set step [route_length [list $a $b]]
    if {$arc <= $step || $b eq [lindex $points end]} {
      set share [expr {$step ? min(1.0, double($arc) / $step) : 0.0}]
      return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                   [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
    }
    set arc [expr {$arc - $step}]
  }
  return [lindex $points end]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc report_path {name} {
  return [file join [flow::env FLOW_DIR] reports $name]
}

# Check constraints
proc require_constrained {} {
  if {![check_setup -unconstrained_endpoints -verbose]} {
    error "the design has unconstrained endpoints"
  }
  flow::say "every endpoint is constrained"
}

# Check supplies
proc require_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "flow: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  flow::say "every supply pin is connected"
}

# Legalize and connect supplies
# Cells that a repair or a stage makes get no supply until the global connections run again.
proc legalize_and_connect {} {
  detailed_placement
  check_placement -verbose
  global_connect
  require_supplies
}

# Count router violations
proc route_violations {file} {
  set channel [open $file]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
