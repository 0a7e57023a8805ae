# Placed cells by kind

read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set scan_flop sg13g2_sdfrbp_1

# Sort each cell by its name and master
proc kind_of {inst} {
  global scan_flop
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    spare_* { return "spare cells and their ties" }
    rebuffer* - split* - remap* { return "setup repair" }
    load_slew* - fanout* - max_cap* - max_length* - wire* { return "slew, capacitance and fanout repair" }
    hold* { return "hold repair" }
    input* - output* { return "port buffers" }
    clock_* - clkbuf* - clkload* { return "clock distribution" }
    scan_* { return "scan enable trees, lockups and output gates" }
    antenna* { return "antenna cells" }
  }
  if {[string match sg13g2_tie* $master]} {
    return "tie cells"
  }
  if {$master eq $scan_flop} {
    if {[regexp {_(lane|shared|pipe)\\?\[} $name]} {
      return "pipeline stages"
    }
    return "registers"
  }
  return "logic gates"
}

set counts [dict create]
set areas [dict create]
set fill 0
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    incr fill
    continue
  }
  set kind [kind_of $inst]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  dict incr counts $kind
  dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

# Report
set report [open $::env(CENSUS_REPORT) w]
puts $report [format "%-46s %7s %11s" kind cells "area (um2)"]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-46s %7d %11.0f" $kind $count [dict get $areas $kind]]
}
puts $report [format "%-46s %7d %11.0f" "all placed cells, fill left out" $total $total_area]
puts $report [format "%-46s %7d" "fill cells" $fill]
close $report
puts "census: $total placed cells, [format %.0f $total_area] um2, [dict size $counts] kinds, written to $::env(CENSUS_REPORT)"
