# SRAM placement, from the data flow
# Both SRAM kinds have every signal pin on the left edge of their LEF (M4). R0 turns
# the pins west and MY turns them east.

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

set state_rams [macros_of fakeregfile_128x64]
set block_rams [macros_of fakeram7_256x32]
if {[llength $state_rams] != 4 || [llength $block_rams] != 4} {
  error "expected four fakeregfile_128x64 and four fakeram7_256x32, found [llength $state_rams] and [llength $block_rams]"
}

# Core outline
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]
set site_width 0.054
set row_height 0.27

# Sizes
set macro_width 8.36
set state_height 33.6
set block_height 42.0
set back_gap 2.16

# Channels in front of the pins
# The write queue and master fill the strip between the block RAMs and the east edge.
# The block RAMs face each other across the channel of their request queues and drain.
# The right pair of state RAMs faces the same banks' logic across bank_channel.
set writer_width 20.0
set block_channel 20.0
set bank_channel 24.0

# Columns, from the east edge
set block_right_x [on_grid [expr {$core_right - $writer_width - $macro_width}] $site_width]
set block_left_x [on_grid [expr {$block_right_x - $block_channel - $macro_width}] $site_width]
set state_right_x [on_grid [expr {$block_left_x - $bank_channel - $macro_width}] $site_width]
set state_left_x [on_grid [expr {$state_right_x - $back_gap - $macro_width}] $site_width]

# Rows, centred on the core
set state_low_y [on_grid [expr {$core_middle - $state_height - $back_gap / 2}] $row_height]
set state_high_y [on_grid [expr {$state_low_y + $state_height + $back_gap}] $row_height]
set block_low_y [on_grid [expr {$core_middle - $block_height - $back_gap / 2}] $row_height]
set block_high_y [on_grid [expr {$block_low_y + $block_height + $back_gap}] $row_height]

# State RAMs by bank: 0 and 1 on top, left pair facing west, right pair mirrored
lassign $state_rams bank0 bank1 bank2 bank3
place_macro -macro_name $bank0 -location [list $state_left_x $state_high_y] -orientation R0
place_macro -macro_name $bank1 -location [list $state_right_x $state_high_y] -orientation MY
place_macro -macro_name $bank2 -location [list $state_left_x $state_low_y] -orientation R0
place_macro -macro_name $bank3 -location [list $state_right_x $state_low_y] -orientation MY

# Block RAMs: the left pair faces east and the right pair west, into the shared channel
lassign $block_rams ram0 ram1 ram2 ram3
place_macro -macro_name $ram0 -location [list $block_left_x $block_high_y] -orientation MY
place_macro -macro_name $ram1 -location [list $block_right_x $block_high_y] -orientation R0
place_macro -macro_name $ram2 -location [list $block_left_x $block_low_y] -orientation MY
place_macro -macro_name $ram3 -location [list $block_right_x $block_low_y] -orientation R0
