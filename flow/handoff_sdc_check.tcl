# Port delays of the hand-off constraints, which must count from the clock pins
# Usage: tclsh handoff_sdc_check.tcl SDC
#
# Only the scan chain ends may still refer to a register's clock pin.

set path [lindex $argv 0]
set source_file [open $path]
set lines [split [read -nonewline $source_file] "\n"]
close $source_file

set at_pin {}
set referenced {}
set unread {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay\M} $line]} {
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
    lappend unread $line
    continue
  }
  foreach port $ports {
    set kind [expr {[string match scan_* $port] ? "scan" : "functional"}]
    if {[string match {*-reference_pin*} $line]} {
      dict set referenced $kind $port 1
    } else {
      dict set at_pin $kind $port 1
    }
  }
}

proc count {table kind} {
  return [expr {[dict exists $table $kind] ? [dict size [dict get $table $kind]] : 0}]
}

set functional_referenced [expr {[dict exists $referenced functional] ? [dict keys [dict get $referenced functional]] : {}}]
set figure "[count $at_pin functional] functional ports at the clock pins, [llength $functional_referenced] at a register,\
 [count $at_pin scan] + [count $referenced scan] scan ports, [llength $unread] lines unread"
if {[llength $unread] || [llength $functional_referenced] || [count $at_pin functional] == 0} {
  puts "FAIL  hand-off constraints: $figure [lrange $functional_referenced 0 4] [lrange $unread 0 1]"
  exit 1
}
puts "PASS  hand-off constraints: $figure"
