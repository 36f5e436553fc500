# Spare cell clusters after global placement
# Each cluster takes its origin from the committed plan and must find its rows
# free there. Its cells are fixed in place, every input is tied low by the
# cluster's own tie cell, and every output stays open.

source [file join [file dirname [info script]] spares.tcl]
source $::env(SPARE_SITES)

set block [ord::get_db_block]
set db [ord::get_db]
lassign [spare_row_sites] sites_low sites_high
set width [expr {max($sites_low, $sites_high) * 54}]

# Clusters already in the database come from an earlier run of this step
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare_cells: [$inst getName] is already placed"
  }
}

set pairs [spare_row_pairs [spare_fixed_cuts 0] [spare_keepouts]]
set orients [dict create]
foreach pair $pairs {
  lassign $pair low orient_low orient_high
  dict set orients $low [list $orient_low $orient_high]
}

set created 0
set cluster 0
foreach site $::spare_sites {
  lassign $site origin_x origin_y
  if {![spare_fits $pairs $width $origin_x $origin_y]} {
    error "spare_cells: cluster $cluster at $origin_x $origin_y is blocked or outside the rows, so the plan is stale"
  }

  # Tie cells first, then the cells row by row
  set low_net [odb::dbNet_create $block [spare_name $cluster lo ""]]
  $low_net setSigType SIGNAL
  set cursor [list $origin_x $origin_x]
  foreach cell [spare_cells] {
    lassign $cell kind index master_name row
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [spare_name $cluster $kind $index]]
    $inst setOrient [lindex [dict get $orients $origin_y] $row]
    $inst setLocation [lindex $cursor $row] [expr {$origin_y + $row * 270}]
    $inst setPlacementStatus LOCKED
    lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth] + $::spare_gap_sites * 54}]

    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low_net
      }
    }

    # The tree builder stops on a flop that may not be touched, so only the
    # gates and ties are marked, and the flops are held by their fixed place
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr created
  }
  $low_net setDoNotTouch 1
  incr cluster
}
global_connect

puts "spare_cells: $created cells in $cluster clusters, [expr {$created - 2 * $cluster}] spares and [expr {2 * $cluster}] tie cells"
