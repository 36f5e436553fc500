# Cell classes of the routed block, shared by the layout counts and the power groups

# Kind of a library cell, by its ASAP7 name
set ::master_kinds [dict create]

proc master_kind {master} {
  set name [$master getName]
  if {[dict exists $::master_kinds $name]} {
    return [dict get $::master_kinds $name]
  }
  set kind logic
  switch -- [$master getType] {
    CORE_SPACER { set kind fill }
    CORE_WELLTAP { set kind tap }
    CORE_TIEHIGH - CORE_TIELOW { set kind tie }
    BLOCK { set kind sram }
    default {
      if {[regexp {^ICG} $name]} {
        set kind gate
      } elseif {[regexp {^(BUF|HB)} $name]} {
        set kind buffer
      } elseif {[regexp {^(INV|CKINV)} $name]} {
        set kind inverter
      } elseif {[regexp {^(DLL|DHL)} $name]} {
        set kind latch
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        set kind flop
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "CLOCK"} {
            error "$name has a clock pin but is no known flop, latch or clock gate"
          }
        }
      }
    }
  }
  dict set ::master_kinds $name $kind
  return $kind
}

proc inst_kind {inst} {
  return [master_kind [$inst getMaster]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# Clock network below a clock port
# Buffers, inverters and clock gates each count as one level. A cell's branch is
# early below port_clock_root, sram below an sram_clock_ buffer, and tree otherwise.
# Returns a dict: cells {inst level branch}, gates {inst level branch}, nets
# {net branch}, sinks {iterm kind level branch gated}, and idle, the nets that
# nothing loads.
proc clock_network {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no clock port $port_name"
  }
  set root [$port getNet]
  if {$root eq "NULL" || [llength [loads_of $root]] == 0} {
    error "no clock net on port $port_name"
  }
  set cells {}
  set gates {}
  set nets {}
  set sinks {}
  set idle {}
  set queue [list [list $root 0 tree 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level branch gated
    set queue [lrange $queue 1 end]
    lappend nets [list $net $branch]
    if {![llength [loads_of $net]]} {
      lappend idle [list $net $branch]
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [inst_kind $inst]
      set name [$inst getName]
      set cell_branch $branch
      set cell_gated $gated
      if {[string match port_clock_* $name]} {
        set cell_branch early
      } elseif {[string match sram_clock_* $name]} {
        set cell_branch sram
      }
      switch -- $kind {
        buffer - inverter {
          lappend cells [list $inst [expr {$level + 1}] $cell_branch]
          set next [output_net $inst Y]
        }
        gate {
          if {$pin ne "CLK"} {
            error "$port_name reaches $name/$pin, a clock gate's enable"
          }
          lappend gates [list $inst [expr {$level + 1}] $cell_branch]
          set next [output_net $inst GCLK]
          set cell_gated 1
        }
        flop - latch {
          if {$pin ne "CLK"} {
            error "$port_name reaches $name/$pin, a data pin"
          }
          lappend sinks [list $iterm register $level $branch $gated]
          continue
        }
        sram {
          if {![string match *clk $pin]} {
            error "$port_name reaches $name/$pin, an SRAM data pin"
          }
          lappend sinks [list $iterm sram $level $branch $gated]
          continue
        }
        default {
          error "$port_name reaches $name/$pin, a $kind cell"
        }
      }
      if {$next eq "NULL"} {
        error "clock cell $name of $port_name drives nothing"
      }
      lappend queue [list $next [expr {$level + 1}] $cell_branch $cell_gated]
    }
  }
  return [dict create cells $cells gates $gates nets $nets sinks $sinks idle $idle]
}

# Endpoints of a hold buffer
# The walk follows buffers to the first pins that are not a buffer's input. An
# endpoint is scan-in (SI of a scan flop), functional (any other data pin of a
# flop), sram (an SRAM input), or logic, latch, gate or port.
proc hold_endpoints {inst} {
  set found [dict create]
  set seen [dict create]
  set queue [list [output_net $inst Y]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      error "hold buffer [$inst getName] reaches an unconnected buffer output"
    }
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads [loads_of $net]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      error "hold buffer [$inst getName] reaches [$net getName], which has no load"
    }
    foreach bterm [$net getBTerms] {
      dict incr found port
    }
    foreach iterm $loads {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [inst_kind $load]
      switch -- $kind {
        buffer {
          lappend queue [output_net $load Y]
        }
        flop {
          dict incr found [expr {$pin eq "SI" ? "scan-in" : "functional"}]
        }
        sram - latch - gate - logic {
          dict incr found $kind
        }
        inverter {
          dict incr found logic
        }
        default {
          error "hold buffer [$inst getName] reaches [$load getName]/$pin, a $kind cell"
        }
      }
    }
  }
  return $found
}

# Class of a hold buffer: scan-in, functional or sram when all its endpoints are
# of that class, other when none is, and mixed otherwise
proc hold_class {inst} {
  set classes [dict keys [hold_endpoints $inst]]
  if {[llength $classes] == 1 && [lindex $classes 0] in {scan-in functional sram}} {
    return [lindex $classes 0]
  }
  foreach class $classes {
    if {$class in {scan-in functional sram}} {
      return mixed
    }
  }
  return other
}

# What drives the buffer chain that a hold buffer sits in: a port, or a cell's pin
proc chain_source {inst} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "buffer [$inst getName] has an unconnected input"
    }
    foreach bterm [$net getBTerms] {
      regsub {\[.*} [$bterm getName] {} port
      return "$port port"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set kind [inst_kind $inst]
    if {$kind ne "buffer"} {
      return "$kind [[$driver getMTerm] getName]"
    }
  }
  error "buffer chain through [$inst getName] does not end"
}

# Class of every standard cell, by name and by its place in the clock networks
# Returns a dict of instance name to class.
proc cell_classes {networks} {
  set tree [dict create]
  foreach network $networks {
    foreach entry [dict get $network cells] {
      lassign $entry inst level branch
      if {$branch eq "tree"} {
        dict set tree [$inst getName] 1
      }
    }
  }
  set classes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set kind [inst_kind $inst]
    if {$kind in {fill tap sram}} {
      set class $kind
    } elseif {[string match spare_* $name]} {
      set class spare
    } elseif {[string match hold* $name]} {
      set class hold
    } elseif {[string match input_delay_* $name]} {
      set class input_delay
    } elseif {[string match port_clock_* $name]} {
      set class early_branch
    } elseif {[string match sram_clock_* $name]} {
      set class sram_clock
    } elseif {[string match scan_lockup_* $name]} {
      set class lockup
    } elseif {[dict exists $tree $name]} {
      set class register_tree
    } elseif {$kind eq "gate"} {
      set class clock_gate
    } elseif {[string match rebuffer* $name]} {
      set class rebuffer
    } elseif {$kind in {flop latch}} {
      set class flop
    } elseif {$kind eq "buffer"} {
      set class other_buffer
    } else {
      set class logic
    }
    dict set classes $name $class
  }
  return $classes
}
