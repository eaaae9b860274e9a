source $::env(FLOW_DIR)/top_pins.tcl

# ENTRY SELECT
# The select in front of the output stage's entries (capture or through word
# for the first free entry, through word for the second) joins the output
# stage's region. Left free, the placer put its cells between the inner
# SRAMs, where they crowded the column that the through and read words cross
# on their way south, and Metal2 overflowed there at global route.
set block [ord::get_db_block]
set group [$block findGroup output_stage]
if {$group eq "NULL"} {
  utl::error FLW 947 "The output stage has no placement group."
}

set queue {}
foreach inst [$group getInsts] {
  if {![string match u_output.entry_data* [$inst getName]]} continue
  set data [$inst findITerm D]
  if {$data ne "NULL"} {
    lappend queue [$data getNet]
  }
}
if {[llength $queue] == 0} {
  utl::error FLW 948 "No entry register of the output stage has a D pin."
}

set entry_select [join_driving_logic $group $queue]
if {$entry_select == 0} {
  utl::error FLW 949 "No logic drives the output stage's entries."
}
puts [format "Region output_stage: %d cells of the entry select joined, %d in all" $entry_select [llength [$group getInsts]]]
