# Placed design held to the flow's own bars: legal placement and macros,
# connected supplies, and no unconstrained endpoint. Exits 1 on any failure.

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

if {$failures > 0} {
  exit 1
}
exit 0
