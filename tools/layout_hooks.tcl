# Router settings read by every layout stage, after the platform's own
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Hold repair
# laypnr's repair_timing also pads ends that already meet the hold margin unless it
# is given -hold_missed_only. On release 1.3 the padding was about half of the 2,314
# hold buffers, 1,020 of the 1,136 added after global routing, and it moved the
# count between builds of nearly the same design. The margin itself is kept.
if {[info commands ::repair_timing_helper] ne "" && [info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
