# Port budgets count from the mean clock arrival, so a register on a port path may sit at most
# 5% of the period from it. Late registers are mended by their leaf, not one by one: the leaf
# buffer moves up to the net above its parent, or, below a clock gate, the gate loses one of
# its levelling buffers. Moving single registers up instead overloaded the parent nets. An
# early register gets a delay buffer ahead of its clock pin.
source $::env(FLOW_SCRIPTS)/port_registers.tcl

set port_registers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_|n_|w_|rst_n)} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  lappend port_registers {*}[port_registers $bterm $direction]
}
set port_registers [lsort -unique $port_registers]

set all_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend all_pins [get_full_name $pin]
}
set window $::env(FLOW_PORT_CLOCK_WINDOW)
if {![info exists ::flow_port_delay_count]} {
  set ::flow_port_delay_count 0
}

proc gate_gain {gate} {
  set clock_pin [$gate findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *clock_delay_* [[$driver getInst] getName]]} {
    return ""
  }
  return [expr {[pin_arrival $clock_pin] - [pin_arrival [[$driver getInst] getFirstInput]]}]
}

for {set round 0} {$round < 4} {incr round} {
  set mean [mean_arrival $all_pins]

  # late leaves with the spread of their port registers
  set offsets [dict create]
  set delayed 0
  foreach name $port_registers {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set offset [expr {[pin_arrival $clock_pin] - $mean}]
    dict lappend offsets [[$clock_pin getNet] getName] $offset
    if {$offset < -$window} {
      insert_clock_delay $clock_pin $::env(FLOW_CLOCK_DELAY_BUFFER) "port_clock_delay_[incr ::flow_port_delay_count]"
      incr delayed
    }
  }
  set late [dict create]
  dict for {leaf values} $offsets {
    set worst [tcl::mathfunc::max {*}$values]
    if {$worst > $window} {
      dict set late $leaf [list $worst [tcl::mathfunc::min {*}$values]]
    }
  }

  # one change per net and round, the latest leaves first
  set moved 0
  set ungated 0
  set touched [dict create]
  set order [lsort -real -decreasing -index 1 [lmap {leaf range} $late {list $leaf [lindex $range 0]}]]
  foreach entry $order {
    lassign $entry leaf worst
    set best [lindex [dict get $late $leaf] 1]
    set driver [[$block findNet $leaf] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf_buffer [$driver getInst]
    set master [[$leaf_buffer getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $leaf_buffer
    } elseif {[string match BUF* $master]} {
      set parent [[$leaf_buffer getFirstInput] getNet]
      set parent_driver [$parent getFirstOutput]
      if {$parent_driver eq "NULL" || [dict exists $touched [$parent getName]]} {
        continue
      }
      set parent_buffer [$parent_driver getInst]
      if {[string match ICG* [[$parent_buffer getMaster] getName]]} {
        set gate $parent_buffer
      } elseif {[string match BUF* [[$parent_buffer getMaster] getName]]} {
        set gate ""
        set above [[$parent_buffer getFirstInput] getNet]
        set gain [expr {[pin_arrival [$leaf_buffer getFirstInput]] - [pin_arrival [$parent_buffer getFirstInput]]}]
        if {$best - $gain >= -$window && abs($worst - $gain) < $worst} {
          [$leaf_buffer getFirstInput] disconnect
          [$leaf_buffer getFirstInput] connect $above
          dict set touched [$parent getName] 1
          dict set touched [$above getName] 1
          incr moved
        }
        continue
      } else {
        continue
      }
    } else {
      continue
    }
    if {[dict exists $touched [$gate getName]]} {
      continue
    }
    set gain [gate_gain $gate]
    if {$gain ne "" && $best - $gain >= -$window && abs($worst - $gain) < $worst} {
      remove_clock_delay [$gate findITerm CLK]
      dict set touched [$gate getName] 1
      incr ungated
    }
  }
  estimate_parasitics -placement
  utl::info FLW 924 "port registers, round $round: [llength $port_registers], [dict size $late] late leaves, $moved leaf buffers moved up, $ungated gates advanced, $delayed delayed, mean arrival [format %.1f $mean] ps"
  if {$moved + $ungated + $delayed == 0} {
    break
  }
}
