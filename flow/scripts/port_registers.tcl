# flops on the paths of a port, found through the logic between them and the port
proc port_registers {bterm direction} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {($direction eq "forward") == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend found [$inst getName]
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        foreach other [$inst getITerms] {
          if {[$other isSpecial] || [$other getNet] eq "NULL"} {
            continue
          }
          if {($direction eq "forward") == [$other isOutputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

set data_inputs {}
set data_outputs {}
foreach port [get_ports {s_* n_* w_* rst_n}] {
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
