# The kit's deck checks TM2.bR as a separation between TopMetal2 and its own
# wide part, and with KLayout 0.30 that finds nothing: a 6.0 um line 3.0 um
# from another over 200 um passes. The rule is checked here between whole
# lines instead.
source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
flat

# WIDE LINES AND THE REST
topmetal2 = input(134, 0)
wide_parts = topmetal2.sized(-2.5.um).sized(2.5.um)
wide_lines = topmetal2.interacting(wide_parts)
other_lines = topmetal2.not_interacting(wide_parts)

# TM2.bR
long_run = projection_limits(50.001.um, nil)
found = wide_lines.space(5.0.um, long_run) + wide_lines.sep(other_lines, 5.0.um, long_run)
found.output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um: 5.0 um")
