# INPUTS
set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT_DIR)
set netlist    $out_dir/$top.v

# LIBRARIES
# Standard cells first: the first Liberty file sets the time unit.
read_liberty $::env(SYNTH_STDCELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_STDCELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep their names and polarity so that the equivalence check and the
# scan script can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
read_rtl -top $top -include $::env(SYNTH_INCLUDE_DIR) {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates are instantiated in the RTL behind the clock_gate wrapper. An
# always-enabled gate would otherwise be dropped.
set_dont_touch [get_cells -hierarchical *.u_cell]

# SYNTHESIS
synthesize
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $netlist
