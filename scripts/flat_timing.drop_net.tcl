# SPEF with one loaded net removed

# Read the SPEF named first
lassign $argv input output
set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel

# Find the net
# The first net that a cell other than a tie cell drives into an input pin, away from the ports, is taken.
set names [dict create]
set start -1
set chosen -1
set index 0
foreach line $lines {
  if {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> key name]} {
    dict set names $key $name
  } elseif {[string match {\*D_NET *} $line]} {
    set start $index
    set driven 0
    set loads 0
    set port 0
  } elseif {$start >= 0 && [string match {\*P *} $line]} {
    set port 1
  } elseif {$start >= 0 && [regexp {^\*I \S+ ([IOB])} $line -> direction]} {
    if {$direction eq "O" && ![string match *tie* $line]} {
      set driven 1
    } elseif {$direction eq "I"} {
      incr loads
    }
  } elseif {$start >= 0 && [string match {\*CAP*} $line]} {
    if {$driven && $loads > 0 && !$port} {
      set chosen $start
      break
    }
    set start -1
  }
  incr index
}
if {$chosen < 0} {
  puts stderr "no net of $input is driven by a cell into an input pin"
  exit 1
}

# Write the copy without its section
# The name is printed without escapes, as the flat timing reports it.
set finish $chosen
while {![string match {\*END*} [lindex $lines $finish]]} {
  incr finish
}
set key [lindex [lindex $lines $chosen] 1]
set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join [lreplace $lines $chosen $finish] "\n"]
close $channel
puts [string map {\\ {}} $name]
