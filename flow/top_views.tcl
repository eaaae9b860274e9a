# One corner a session. With several corners loaded, every view took the slow
# corner's clock-to-output, which would hide hold misses a level up.
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
set spef $::env(VIEW_DIR)/${name}_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef

# TIMING VIEW
# The partitions inside are timed by their own views, which give their clock
# tree delay. Whatever drives the clock ports from outside adds its own
# latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
