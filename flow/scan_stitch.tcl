# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set chain_count 16

# The port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Length of a path through {x y inst} entries, in dbu
proc path_length {flops} {
  set length 0
  lassign [lindex $flops 0] last_x last_y
  foreach flop [lrange $flops 1 end] {
    lassign $flop x y
    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  return $length
}

# Snake over equal columns, the first walked from north to south
proc snake {flops columns} {
  set left [lindex [lsort -integer -index 0 $flops] 0 0]
  set right [lindex [lsort -integer -index 0 $flops] end 0]
  set width [expr {max(1, $right - $left + 1)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set column [expr {min($columns - 1, ($x - $left) * $columns / $width)}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# Shortest snake of an even column count
# An even count puts both ends of a chain at the north edge, where the scan pins are.
proc best_snake {flops} {
  set best {}
  set best_length -1
  for {set columns 2} {$columns <= 16} {incr columns 2} {
    set order [snake $flops $columns]
    set length [path_length $order]
    if {$best_length < 0 || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  return $best
}

# Scan flops by clock, at their centers
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend domains $source [list $x $y $inst]
}

# Chain lengths, at most one flop apart
set total 0
set sizes {}
dict for {source flops} $domains {
  incr total [llength $flops]
  lappend sizes [list [llength $flops] $source]
}
set sources {}
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  lappend sources [lindex $entry 1]
}
if {[llength $sources] > $chain_count} {
  error "scan_stitch: [llength $sources] scan clocks for $chain_count chains"
}
set main_source [lindex $sources 0]
set main_flops [lsort -integer -index 0 [dict get $domains $main_source]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Bands of the main clock by x
# Each smaller clock fills the tail of the band that holds its mean x, one clock a band.
set band_width [expr {double([llength $main_flops]) / $chain_count}]
set tails [dict create]
foreach source [lrange $sources 1 end] {
  set flops [dict get $domains $source]
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop 0]
  }
  set mean_x [expr {$sum / [llength $flops]}]
  set rank 0
  foreach flop $main_flops {
    if {[lindex $flop 0] >= $mean_x} {
      break
    }
    incr rank
  }
  set chain [expr {min($chain_count - 1, int($rank / $band_width))}]
  while {[dict exists $tails $chain]} {
    set chain [expr {($chain + 1) % $chain_count}]
  }
  if {[llength $flops] >= [lindex $lengths $chain]} {
    error "scan_stitch: $source has [llength $flops] flops, more than a chain holds"
  }
  dict set tails $chain $source
}

# Chain order
# The tail clock's snake is entered from whichever end lies nearer the band's last flop.
set first 0
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band_size [lindex $lengths $chain]
  if {[dict exists $tails $chain]} {
    set tail_flops [dict get $domains [dict get $tails $chain]]
    incr band_size -[llength $tail_flops]
  }
  set order [best_snake [lrange $main_flops $first [expr {$first + $band_size - 1}]]]
  incr first $band_size
  set segments [list $order]
  if {[dict exists $tails $chain]} {
    set tail [best_snake $tail_flops]
    set last [lindex $order end]
    if {[path_length [list $last [lindex $tail end]]] < [path_length [list $last [lindex $tail 0]]]} {
      set tail [lreverse $tail]
    }
    lappend segments $tail
  }
  lappend orders $segments
}
if {$first != [llength $main_flops]} {
  error "scan_stitch: $first of [llength $main_flops] $main_source flops given to chains"
}

# Stitching
# Where a chain changes clock, a negative-level latch on the launching flop's own clock
# net holds the bit through the high phase. The next clock's first flop then cannot
# take the new bit in the same shift cycle when its tree is late.
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "scan_stitch: no DLLx1_ASAP7_75t_R in the libraries"
}
set wire_length 0
set summary {}
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_flop {}
  set counts {}
  foreach segment [lindex $orders $chain] {
    if {$previous_flop ne ""} {
      set launch [lindex $previous_flop 2]
      set capture [lindex $segment 0 2]
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous
      lassign $previous_flop launch_x launch_y
      lassign [lindex $segment 0] capture_x capture_y
      $latch setLocation [expr {($launch_x + $capture_x) / 2}] [expr {($launch_y + $capture_y) / 2}]
      $latch setPlacementStatus PLACED
      incr latches
    }
    foreach flop $segment {
      [[lindex $flop 2] findITerm SI] connect $previous
      set previous [[[lindex $flop 2] findITerm QN] getNet]
    }
    incr wire_length [path_length $segment]
    if {$previous_flop ne ""} {
      incr wire_length [path_length [list $previous_flop [lindex $segment 0]]]
    }
    set previous_flop [lindex $segment end]
    lappend counts [llength $segment]
  }

  # The last QN takes over the output port, and its tie cell goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  foreach iterm [$constant getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  $port connect $previous
  odb::dbNet_destroy $constant

  lappend summary "$chain:[join $counts +]"
}

# Supplies of the latches
global_connect

puts "scan_stitch: chain:flops $summary"
puts "scan_stitch: $total flops, $latches lockup latches, [format %.0f [ord::dbu_to_microns $wire_length]] um from flop to flop"
