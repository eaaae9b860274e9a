set ::SIGNOFF_MODE flow

# The layout is built for the 166 MHz grade, and the 133 MHz part is signed
# off on the same layout at 7.5 ns.
set ::SIGNOFF_CLK_NS 6.0

# The derivative has the base top's ports and clocks, so it takes the base's
# constraints. The flow reads a copy of this file from its results folder, so
# the constraints folder is found from the design's flow folder as well.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/decorah_tmu.sdc] && [info exists ::env(DESIGN_DIR)]} {
    set constraints_dir [file normalize $::env(DESIGN_DIR)/../../constraints]
}
source $constraints_dir/decorah_tmu.sdc
