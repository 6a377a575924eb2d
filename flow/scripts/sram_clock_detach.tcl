# the tree builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. their clock pins are taken off the clock net here and
# hung on the register tree once it is built.

global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    continue
  }
  lappend sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "sram clocks: [llength $sram_clock_pins] clock pins taken off the tree"
