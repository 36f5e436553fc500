# Scan chains stitched by location after the first global placement
# The scan flops of each clock domain are ordered in a snake over columns of the
# die and cut into chains of near equal length. A chain never changes clock, so
# no lockup latch is needed. scan_in[k] feeds the first flop of chain k, and the
# last flop's QN replaces the constant on scan_out[k].

set block [ord::get_db_block]
set chain_count 16
set column_width [ord::microns_to_dbu 10.0]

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

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $column_width}]
  set key [expr {$column % 2 ? -$y : $y}]
  dict lappend domains $source [list $column $key [$inst getName] $inst]
}

# Chains shared out by the size of each domain, the largest domain taking the rest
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
set spare $chain_count
foreach source [lrange $sources 1 end] {
  set share [expr {max(1, round($chain_count * double([llength [dict get $domains $source]]) / $total))}]
  dict set shares $source $share
  incr spare -$share
}
dict set shares [lindex $sources 0] $spare

set chain 0
set summary {}
foreach source $sources {
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $source]]]
  set chain_length [expr {int(ceil(double([llength $flops]) / [dict get $shares $source]))}]
  for {set first 0} {$first < [llength $flops]} {incr first $chain_length} {
    set members [lrange $flops $first [expr {$first + $chain_length - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      set inst [lindex $flop 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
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

    lappend summary "$chain:$source:[llength $members]"
    incr chain
  }
}
if {$chain != $chain_count} {
  error "scan_stitch: $chain chains stitched, $chain_count expected"
}
puts "scan_stitch: chain:clock:flops $summary"
