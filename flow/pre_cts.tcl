# SRAM clock pins off the clock net while the tree is built
# The tree builder would give the SRAMs a tree of their own, clocked well before the
# registers around them, and hold repair would then pad every SRAM input. The pins
# are taken off here and hung on the register tree after it is built.

global sram_clock_pins

# Clock nets are routed on M5, which has about a third of the resistance that the
# platform gives every clock wire.
set_wire_rc -clock -layer M5

# Where a clock gate drives an SRAM clock pin, the macro stays on the gate and the
# gate's own clock pin is taken off instead, so the gate sits next to its macro.
set sram_clock_pins {}
set gated_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne "NULL"} {
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
      incr gated_count
    }
    lappend sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $sram_clock_pins] SRAM clock pins taken off their nets, $gated_count through their clock gates"

# Clock gates up to ICGx5
# The clock gate wrapper names an ICGx1, which can drive only a single buffer, so
# every gated subtree took an extra level. The gates become LVT ICGx5 before the tree
# is built and then drive the leaf buffers themselves.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  error "pre_cts: no master ICGx5_ASAP7_75t_L"
}
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "pre_cts: $gate_count clock gates now ICGx5_ASAP7_75t_L"

# Root of the tree
# The early branches of the port registers hang on the clk pin's net beside the
# tree's root, so the root is a plain BUFx12 with half the input capacitance of
# the tree's BUFx12f, and the pin's net stays as fast as the branches assume.
set_cts_config -root_buf BUFx12_ASAP7_75t_L
