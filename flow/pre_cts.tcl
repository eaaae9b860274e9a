# SRAM CLOCK PINS
# The SRAMs are clocked about 0.5 ns ahead of the registers, because their
# input hold at the slow corner is 0.85 to 1.08 ns and their read access leaves
# little of the cycle. Their clock pins leave the clock net while the tree is
# built, so that the tree does not balance them with the registers, and
# post_cts.tcl hangs them on an earlier branch.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held out of the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] == 0} {
  utl::error FLW 931 "No SRAM clock pin found."
}
