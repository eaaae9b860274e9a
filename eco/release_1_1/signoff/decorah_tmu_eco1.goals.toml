# ECO TARGETS
# The specification's ECO targets: the size of the change, no start cell
# moved or resized, and every mode's worst slack within 0.02 ns of the
# released top's (setup +0.703 ns in func and mbist and +2.289 ns in shift at
# the slow corner, hold +0.103 ns in every mode at the fast corner).
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.683

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.683

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 2.269

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.083

[[goal]]
figure = "hold_slack_mbist_fast_1p32V_m40C_ns"
min = 0.083

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.083
