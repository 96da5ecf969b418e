proc clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# nets below a net, through the tree's buffers
proc clock_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [clock_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# flop clock pins on a net
proc flop_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match *DF* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc flop_clock_pins {net} {
  set pins {}
  foreach below [clock_nets $net] {
    lappend pins {*}[flop_pins $below]
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# a buffer of the given master between a clock pin and its net, placed on the pin's cell
proc insert_clock_delay {iterm master name} {
  set block [ord::get_db_block]
  while {[$block findInst $name] ne "NULL"} {
    set name "${name}_"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$buffer getFirstInput] connect $source
  [$buffer getFirstOutput] connect $net
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# take out the delay buffer next to a clock pin, as put there by insert_clock_delay
proc remove_clock_delay {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clock_delay_* [[$driver getInst] getName]]} {
    return 0
  }
  if {[llength [$net getITerms]] != 2} {
    return 0
  }
  set buffer [$driver getInst]
  set source [[$buffer getFirstInput] getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
