# SRAM clock pins off the clock net while the tree is built
# The tree builder would give the SRAMs a tree of their own, clocked well before the
# registers around them, and hold repair would then pad every SRAM input. The pins
# are taken off here and hung on the register tree after it is built.

global sram_clock_pins

# Clock nets are routed on M5, which has about a third of the resistance that the
# platform gives every clock wire.
set_wire_rc -clock -layer M5

set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend sram_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets"
