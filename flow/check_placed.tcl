# Placed design held to the flow's own bars: legal placement and macros,
# connected supplies, no unconstrained endpoint, and port registers near their
# pins. Exits 1 on any failure.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(PROJECT_SDC)

set block [ord::get_db_block]
set failures 0

proc check {name passed figure} {
  upvar 1 failures failures
  if {$passed} {
    puts "PASS  $name: $figure"
  } else {
    puts "FAIL  $name: $figure"
    incr failures
  }
}

# Macros inside the core, fixed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend bad_macros "[$inst getName] ([$inst getPlacementStatus])"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[$first getName] overlaps [$second getName]"
    }
  }
}
check "macros" [expr {[llength $macros] == 8 && [llength $bad_macros] == 0}] \
  "[llength $macros] placed, [llength $bad_macros] illegal [join [lrange $bad_macros 0 3] {, }]"

# Standard cells legal
set placement_errors [catch {check_placement} message]
check "placement" [expr {!$placement_errors}] [expr {$placement_errors ? [string range $message 0 120] : "legal"}]

# Supply pins on their nets
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {[llength $floating] == 0}] "[llength $floating] unconnected [join [lrange $floating 0 3] {, }]"

# Constrained endpoints
set report [file rootname $::env(DEF_FILE)].check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set findings [lsearch -all -inline -not -exact $lines ""]
check "constrained endpoints" [expr {[llength $findings] == 0}] \
  "[llength $findings] report lines [join [lrange $findings 0 2] { / }]"

# Port registers within their interface's distance of their pins
# The registers are found as the placement hook finds them: the flops that start
# an output's paths within the cycle, and those that end an input's, for inputs
# whose paths end in at most eight flops. The reset synchronizers do not count.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set kinds [dict create]
set limits [dict create]
set reaches [dict create]
foreach {patterns distance} [split [string trim $::env(PORT_REGISTER_DISTANCES)]] {
  foreach port [get_ports [split $patterns ,]] {
    set kind [get_property $port direction]
    if {$kind eq "output"} {
      set ends [get_fanin -to $port -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $port -endpoints_only -flat]
    }
    # Cells by their database objects, since a name read from DEF keeps its escapes
    set flops [dict create]
    foreach pin $ends {
      if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D CLK}} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![string match u_*_reset.* [get_full_name $cell]]} {
        dict set flops [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
    if {$kind eq "input" && [dict size $flops] > 8} {
      continue
    }
    lassign [centre [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]] pin_x pin_y
    dict for {flop inst} $flops {
      # A register that drives an output is held to that pin alone
      if {[dict exists $kinds $flop] && [dict get $kinds $flop] ne $kind} {
        if {$kind eq "input"} {
          continue
        }
        dict unset reaches $flop
      }
      lassign [centre [$inst getBBox]] x y
      dict set kinds $flop $kind
      dict set limits $flop $distance
      dict lappend reaches $flop [list [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] [get_full_name $port]]
    }
  }
}
set far_registers {}
set far_flops [dict create]
set worst 0.0
set closest ""
dict for {flop entries} $reaches {
  set limit [dict get $limits $flop]
  foreach reach $entries {
    lassign $reach far port
    if {$far / $limit > $worst} {
      set worst [expr {$far / $limit}]
      set closest [format "%s %.1f um from %s, of %s" $flop $far $port $limit]
    }
    if {$far > $limit} {
      dict set far_flops $flop 1
      lappend far_registers [format "%s %.1f um from %s" $flop $far $port]
    }
  }
}
if {[llength $far_registers]} {
  set figure "[dict size $far_flops] of [dict size $reaches] beyond their distance: [join [lrange $far_registers 0 3] {, }]"
} else {
  set figure "[dict size $reaches] held, nearest its limit $closest"
}
check "port registers" [expr {[dict size $reaches] > 0 && [llength $far_registers] == 0}] $figure

if {$failures > 0} {
  exit 1
}
exit 0
