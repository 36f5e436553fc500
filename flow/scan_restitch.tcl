# Scan chains stitched again along the built clock tree

set block [ord::get_db_block]
set chain_count 16

# Hold tolerance of a hop, in ps, by the launching flop's threshold voltage
# A hop needs no hold delay when the launching clock arrives no more than this
# before the capturing one, both below their last shared clock pin and derated.
# Each is the early clock-to-QN of an SDFHx1 less the SI hold time, the hold
# uncertainty and repair's hold margin.
set ::hold_tolerance(fast) [dict create R 12.0 L 6.0 SL 0.0]
set ::hold_tolerance(slow) [dict create R 50.0 L 30.0 SL 17.0]

# A hop short by more than what four HB1 buffers give at FF (the area of one
# DLLx1) gets a lockup latch instead.
set latch_shortfall 50.0

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

# Early and late arrival of the rising clock edge at a pin, at FF and at SS
proc clock_arrival {pin} {
  set times {}
  foreach scene {fast slow} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp {\^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
      error "scan_restitch: no rising clock arrival at [get_full_name $pin]"
    }
    lappend times $early $late
  }
  return $times
}

# Clock path of a flop, from its clock port down to the driver of its clock pin
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      set ::node_arrival($port) {0.0 0.0 0.0 0.0}
      return [linsert $path 0 $port]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      error "scan_restitch: clock of [$inst getName] has no source"
    }
    set node [[$driver getInst] getName]
    if {![info exists ::node_arrival($node)]} {
      set ::node_arrival($node) [clock_arrival [sta::db_to_sta_pin $driver]]
    }
    set path [linsert $path 0 $node]
    set net [[clock_input [$driver getInst]] getNet]
  }
  error "scan_restitch: clock path of [$inst getName] too deep"
}

# Scan flops, the spares aside
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$} $master -> vt] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set ::flop_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
  set ::flop_y($name) [expr {([$box yMin] + [$box yMax]) / 2}]
  set ::flop_vt($name) $vt
  set ::flop_arrival($name) [clock_arrival [sta::db_to_sta_pin [$inst findITerm CLK]]]
  set ::flop_path($name) [clock_path $inst]
  if {[[$inst findITerm QN] getNet] eq "NULL"} {
    error "scan_restitch: $name has no QN net"
  }
  lappend flops $name
}

# Hop margin, not negative within the rule
# The timer gives back the derate on the shared clock path, late less early
# arrival at the last common pin.
proc common_node {a b} {
  set common ""
  foreach x $::flop_path($a) y $::flop_path($b) {
    if {$x ne $y} {
      break
    }
    set common $x
  }
  return $common
}

proc hop_margin {a b corner} {
  set index [expr {$corner eq "fast" ? 0 : 2}]
  set common [common_node $a $b]
  set pessimism 0.0
  if {$common ne ""} {
    set times $::node_arrival($common)
    set pessimism [expr {[lindex $times $index+1] - [lindex $times $index]}]
  }
  set launch [lindex $::flop_arrival($a) $index]
  set capture [lindex $::flop_arrival($b) $index+1]
  return [expr {$launch - $capture + $pessimism + [dict get $::hold_tolerance($corner) $::flop_vt($a)]}]
}

proc distance {name x y} {
  expr {abs($::flop_x($name) - $x) + abs($::flop_y($name) - $y)}
}

proc chain_wire {order} {
  set length 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    incr length [expr {abs($::flop_x($a) - $::flop_x($b)) + abs($::flop_y($a) - $::flop_y($b))}]
  }
  return [ord::dbu_to_microns $length]
}

# Whether the net reaches back through buffers to a lockup latch
proc behind_latch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      return 1
    }
    if {![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Scan loads of a net, through buffers, inverters and lockup latches
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $iterm
      } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* [[$inst getMaster] getName]] && $pin eq "D"} {
        lappend ::old_latches $inst
        lappend nets [[$inst findITerm Q] getNet]
      }
    }
  }
  return $loads
}

# Present chains
# A flop's new successor hangs where its present one does, which may be behind
# buffers that placement repair added to keep the SI wire off critical loads. Where
# the present one lies behind a lockup latch, with or without buffers after it, the
# flop's own output is the tap, because the latch goes.
set ::old_latches {}
set head_nets {}
set tail_pins {}
set wire_before {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set loads [scan_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {[llength $loads] != 1} {
    error "scan_restitch: scan_in\[$chain\] reaches [llength $loads] scan flops"
  }
  lappend head_nets [[lindex $loads 0] getNet]
  set order {}
  while {[llength $loads] == 1 && [llength $order] <= [llength $flops]} {
    set inst [[lindex $loads 0] getInst]
    set name [$inst getName]
    lappend order $name
    set output [[$inst findITerm QN] getNet]
    set loads [scan_loads $output]
    set ::flop_tap($name) $output
    if {[llength $loads] == 1} {
      set tap [[lindex $loads 0] getNet]
      if {![behind_latch $tap]} {
        set ::flop_tap($name) $tap
      }
    }
  }
  if {[llength $loads]} {
    error "scan_restitch: chain $chain splits after [llength $order] flops"
  }
  lappend wire_before [chain_wire $order]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_iterm [$port getNet]]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [[$port getNet] getITerms]] == 1} {
    lappend tail_pins [[$driver getInst] findITerm A]
  } else {
    lappend tail_pins $port
  }
}
foreach name $flops {
  if {![info exists ::flop_tap($name)]} {
    error "scan_restitch: $name is in no chain"
  }
}

# Strips of equal count by x, chain k under its pins
set sorted {}
foreach name $flops {
  lappend sorted [list $::flop_x($name) $::flop_y($name) $name]
}
set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
set total [llength $sorted]
set first 0
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend strips [lmap entry [lrange $sorted $first [expr {$first + $size - 1}]] {lindex $entry 2}]
  incr first $size
}

# Register tree, early branches of its clock, other clocks
set branch_size [dict create]
foreach name $flops {
  dict incr branch_size [lrange $::flop_path($name) 0 1]
}
set register_tree [lindex [lsort -stride 2 -index 1 -integer -decreasing $branch_size] 0]
foreach name $flops {
  if {[lrange $::flop_path($name) 0 1] eq $register_tree} {
    set ::flop_group($name) tree
  } elseif {[lindex $::flop_path($name) 0] eq [lindex $register_tree 0]} {
    set ::flop_group($name) early
  } else {
    set ::flop_group($name) other
  }
}

# Depth-first walk along the clock tree
# Subtrees go latest first where their mean arrivals differ by more than the
# tolerance, else nearest first, preferring one whose first flop passes the rule.
# The flops on one clock net form a leaf beside the net's other loads, such as a
# clock gate.
proc subtree_flops {node} {
  if {![info exists ::sub_flops($node)]} {
    set found {}
    if {[info exists ::members($node)]} {
      set found $::members($node)
    }
    if {[info exists ::children($node)]} {
      foreach child $::children($node) {
        lappend found {*}[subtree_flops $child]
      }
    }
    set ::sub_flops($node) $found
    set x 0
    set y 0
    set arrival 0.0
    foreach name $found {
      incr x $::flop_x($name)
      incr y $::flop_y($name)
      set arrival [expr {$arrival + [lindex $::flop_arrival($name) 1]}]
    }
    set count [llength $found]
    set ::sub_centre($node) [list [expr {$x / $count}] [expr {$y / $count}]]
    set ::sub_arrival($node) [expr {$arrival / $count}]
  }
  return $::sub_flops($node)
}

# Children that may come next, nearest first
proc next_children {children} {
  set latest -1e9
  foreach child $children {
    subtree_flops $child
    set latest [expr {max($latest, $::sub_arrival($child))}]
  }
  set near {}
  lassign $::position x y
  foreach child $children {
    if {$::sub_arrival($child) >= $latest - [dict get $::hold_tolerance(fast) R]} {
      lassign $::sub_centre($child) cx cy
      lappend near [list [expr {abs($cx - $x) + abs($cy - $y)}] $child]
    }
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

proc nearest_flop {names} {
  lassign $::position x y
  set best ""
  foreach name $names {
    set length [distance $name $x $y]
    if {$best eq "" || $length < $best_length} {
      set best $name
      set best_length $length
    }
  }
  return $best
}

# The flop at which a visit of node would begin
proc first_flop {node} {
  while {![info exists ::members($node)]} {
    set node [lindex [next_children $::children($node)] 0]
  }
  return [nearest_flop $::members($node)]
}

proc take {name} {
  lappend ::walked $name
  set ::last_flop $name
  set ::position [list $::flop_x($name) $::flop_y($name)]
}

proc visit {node} {
  if {[info exists ::members($node)]} {
    set left $::members($node)
    while {[llength $left]} {
      lassign $::position x y
      set ranked [lsort -integer -index 0 [lmap name $left {list [distance $name $x $y] $name}]]
      set pick [lindex $ranked 0 1]
      if {$::last_flop ne ""} {
        foreach entry $ranked {
          if {[hop_margin $::last_flop [lindex $entry 1] fast] >= 0} {
            set pick [lindex $entry 1]
            break
          }
        }
      }
      take $pick
      set left [lsearch -all -inline -not -exact $left $pick]
    }
  }
  set left {}
  if {[info exists ::children($node)]} {
    set left $::children($node)
  }
  while {[llength $left]} {
    set near [next_children $left]
    set pick [lindex $near 0]
    if {$::last_flop ne ""} {
      foreach child $near {
        if {[hop_margin $::last_flop [first_flop $child] fast] >= 0} {
          set pick $child
          break
        }
      }
    }
    visit $pick
    set left [lsearch -all -inline -not -exact $left $pick]
  }
}

proc walk {names} {
  array unset ::children
  array unset ::members
  array unset ::sub_flops
  array unset ::sub_centre
  array unset ::sub_arrival
  foreach name $names {
    set parent ""
    foreach node [concat $::flop_path($name) [list "flops of [lindex $::flop_path($name) end]"]] {
      if {![info exists ::children($parent)] || $node ni $::children($parent)} {
        lappend ::children($parent) $node
      }
      set parent $node
    }
    lappend ::members($parent) $name
  }
  visit ""
}

# Chain order
# Early flops first, where the scan_in data is late enough, then a latch into the
# register tree. The tree's east column is walked in two halves, south first, to
# end the chain near scan_out. The axil_clk flops come last, straight from the
# later tree, because a latch on axil_clk would open as clk rises in functional
# timing.
set orders {}
set joins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set groups [dict create early {} tree {} other {}]
  foreach name [lindex $strips $chain] {
    dict lappend groups $::flop_group($name) $name
  }

  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set ::position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set ::last_flop ""
  set ::walked {}
  if {[llength [dict get $groups early]]} {
    walk [dict get $groups early]
    lappend joins [llength $::walked]
    set ::last_flop ""
  } else {
    lappend joins -1
  }

  set tree [lmap name [dict get $groups tree] {list $::flop_x($name) $::flop_y($name) $name}]
  set tree [lsort -integer -index 0 [lsort -integer -index 1 $tree]]
  set half [expr {[llength $tree] / 2}]
  set east [lsort -integer -index 1 [lrange $tree $half end]]
  set quarter [expr {[llength $east] / 2}]
  foreach part [list [lrange $tree 0 $half-1] [lrange $east 0 $quarter-1] [lrange $east $quarter end]] {
    walk [lmap entry $part {lindex $entry 2}]
  }
  if {[llength [dict get $groups other]]} {
    walk [dict get $groups other]
  }

  if {[llength $::walked] != [llength [lindex $strips $chain]]} {
    error "scan_restitch: chain $chain orders [llength $::walked] of [llength [lindex $strips $chain]] flops"
  }
  lappend orders $::walked
}

# Old connections and latches
foreach name $flops {
  [[$block findInst $name] findITerm SI] disconnect
}
set latch_nets {}
foreach latch [lsort -unique $::old_latches] {
  set output [[$latch findITerm Q] getNet]
  odb::dbInst_destroy $latch
  if {$output ne "NULL"} {
    lappend latch_nets $output
  }
}

# Stitching
# A lockup latch sits beside the launching flop on that flop's clock net and
# passes the bit while the clock is low, so the next flop takes it at the
# following edge however late its own clock is. The wire on loads the latch, not
# a port register.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "scan_restitch: no DLLx1_ASAP7_75t_R in the libraries"
}
set summary {}
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $orders $chain]
  set join [lindex $joins $chain]
  set previous [lindex $head_nets $chain]
  set within 0
  set short_fast 0
  set short_slow 0
  set latches 0
  for {set index 0} {$index < [llength $order]} {incr index} {
    set name [lindex $order $index]
    if {$index > 0} {
      set last [lindex $order $index-1]
      set margin [hop_margin $last $name fast]
      if {$index != $join && $margin >= 0} {
        incr within
      } elseif {$index == $join || -$margin > $latch_shortfall} {
        set launch [$block findInst $last]
        set latch_name scan_lockup_${chain}_$latches
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        [$latch findITerm D] connect $previous
        set clock [[$launch findITerm CLK] getNet]
        set fixed [$clock isDoNotTouch]
        $clock setDoNotTouch 0
        [$latch findITerm CLK] connect $clock
        $clock setDoNotTouch $fixed
        set previous [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $previous
        $latch setLocation $::flop_x($last) $::flop_y($last)
        $latch setPlacementStatus PLACED
        incr latches
      } else {
        incr short_fast
      }
      if {[hop_margin $last $name slow] < 0} {
        incr short_slow
      }
    }
    [[$block findInst $name] findITerm SI] connect $previous
    set previous $::flop_tap($name)
  }
  set pin [lindex $tail_pins $chain]
  $pin disconnect
  $pin connect $previous
  incr latch_count $latches
  lappend summary [format "%5d %6d %6d %6d %7d %8d %11.0f %6.0f" $chain [llength $order] $within \
    $short_fast $latches $short_slow [lindex $wire_before $chain] [chain_wire $order]]
}

# Buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
foreach net $latch_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

puts "scan_restitch: chain  flops within  short  latches  SS short  wire before  after (um)"
foreach line $summary {
  puts "scan_restitch: $line"
}
puts "scan_restitch: $total flops, [llength [lsort -unique $::old_latches]] old and $latch_count new lockup latches, $removed buffers removed"
