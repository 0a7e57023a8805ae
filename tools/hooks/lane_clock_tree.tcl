# Lane clock tree options

# laypnr's tree builder trades skew for slack unless -max_skew bounds it, and -max_slew sets its aim at the
# sink clock pins.
set cts_tool_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
