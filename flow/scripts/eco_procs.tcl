proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

proc net_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
  }
  return $connections
}

# Cells as they were stay locked, so that the legalizer moves only what was added or resized.
proc legalize_changed {block places} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} {
      continue
    }
    if {[dict get $places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# nets whose pins changed, and those on a cell that was added, resized or moved
proc touched_nets {block connections changed} {
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc destroy_wires {touched} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc barred {master} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# next drive strength of the same function and flavour that the flow may use
proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)f?_ASAP7_75t_(\w+)$} $master -> function drive flavour]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $function]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [lsort [lmap cell [$lib getMasters] {$cell getName}]] {
      if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_${flavour}\$" $candidate -> other] || $other <= $drive} {
        continue
      }
      if {[barred $candidate]} {
        continue
      }
      if {$best eq "" || $other < $best_drive} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

# pins whose slew passes the limit, read from the report, since no command lists them
proc slow_load_pins {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $::env(FLOW_SLEW_LIMIT) [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# Names come from timing reports, in which a clock buffer named after a gated clock shows its
# escaped slashes bare (clkbuf_0_u_sequencer/u_request/load_clk), so the timer finds the pin.
proc iterm_of_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return "NULL"
  }
  return [sta::sta_to_db_pin $pin]
}

# loads parted in halves across the longer side of their spread until each part is small enough
proc part_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set second [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [part_loads $first $size] [part_loads $second $size]]
}

# the next drive strength for the driver of a net, if there is one
proc strengthen_driver {name driver} {
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    utl::warn FLW 980 "$name: no stronger driver than $master, left"
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  utl::info FLW 981 "$name: driver [$inst getName] $master to $stronger"
  return 1
}

# Loads of a large net that are still too slow go in groups behind buffers of their own, each
# at its group's centre. A net of few loads takes a stronger driver instead.
proc split_slow_loads {limit cell size} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [slow_load_pins $limit] {
    # output ports are left to the port drivers' own sizing
    if {[string first / $name] < 0} {
      continue
    }
    set iterm [iterm_of_pin $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 979 "no pin $name"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
  set buffers 0
  set resized 0
  set units [$block getDbUnitsPerMicron]
  foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < $size} {
      incr resized [strengthen_driver $name $driver]
      continue
    }
    set parts [part_loads $loads $size]
    foreach part $parts {
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 2}]] / [llength $part]}]
      set pins [lmap iterm $part {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      incr buffers
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_split_$buffers -net_name eco_split_${buffers}_net
    }
    utl::info FLW 982 "$name: [llength $loads] loads in [llength $parts] groups"
  }
  utl::info FLW 983 "[dict size $nets] nets slower than $limit ps at a load: $buffers buffers inserted, $resized drivers resized"
}
