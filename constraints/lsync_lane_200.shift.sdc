# Lane partition, scan shift, 200 MHz grade

# Shift runs on scan_clk, which no grade changes.
source [file join [file dirname [info script]] lsync_lane.shift.sdc]
