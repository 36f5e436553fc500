# Hold delay for the triangle and write-master inputs, before repair
# Their minimum input delay is 0 ps, so each needs about its capture flop's
# insertion in delay. Repair would add hold buffers, which are about 2.8 times
# slower at SS than at FF and leave the inputs' setup at SS no room. Plain RVT
# buffers, about 2 times slower, go in here first, sized to the hold slack at
# FF, and repair only finishes what is left.

set input_buffer BUFx2_ASAP7_75t_R
set input_hold_margin 12.0

proc hold_slack {port corner} {
  with_output_to_variable text [list report_checks -from $port -path_delay min -scene $corner -group_path_count 1 -digits 2]
  set slacks [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

# Early delay of one buffer at FF in a chain of its own kind
set step 11.0

set added 0
set ports [get_ports {tri_valid tri_data[*] m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[*]}]
set needs {}
set unread {}
foreach port $ports {
  set slack [hold_slack $port fast]
  if {$slack eq ""} {
    lappend unread [get_full_name $port]
    continue
  }
  set count [expr {int(ceil(($input_hold_margin - $slack) / $step))}]
  if {$count > 0} {
    lappend needs [list $port $count]
  }
}
foreach need $needs {
  lassign $need port count
  set net [get_full_name [get_nets -of_objects $port]]
  set name [get_full_name $port]
  regsub -all {[\[\]]} $name _ base
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $input_buffer -net $net -buffer_name input_delay_${base} -net_name input_delay_${base}
  }
  incr added $count
}
estimate_parasitics -placement
puts "input_delay: $added buffers on [llength $needs] inputs; no path from [join $unread {, }]"
