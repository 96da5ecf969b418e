set block [ord::get_db_block]

proc clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# clock pins of the flops below a net, through the tree's buffers
proc flop_clock_pins {net} {
  set pins {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *DF* [[$inst getMaster] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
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

# The tree builder leaves the branches behind clock gates up to 110 ps ahead of the free
# ones, which costs hold buffers on every path between them and skews port registers. Each
# gate gets buffers ahead of its clock pin until its flops are level with the free flops.
set free_pins [flop_clock_pins [$block findNet clk]]
set free_mean [mean_arrival $free_pins]
set step_buffer $::env(FLOW_CLOCK_DELAY_BUFFER)
set ::flow_clock_delay_count 0
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_pins [flop_clock_pins [[$inst findITerm GCLK] getNet]]
    if {[llength $gated_pins] == 0} {
      continue
    }
    set early [expr {$free_mean - [mean_arrival $gated_pins]}]
    set count [expr {int(round($early / $::env(FLOW_CLOCK_DELAY_STEP)))}]
    if {$round > 0} {
      set count [expr {min($count, 1)}]
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set name "clock_delay_[incr ::flow_clock_delay_count]"
      while {[$block findInst $name] ne "NULL"} {
        set name "clock_delay_[incr ::flow_clock_delay_count]"
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $step_buffer] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set source [$clock_pin getNet]
      $clock_pin disconnect
      [$buffer getFirstInput] connect $source
      [$buffer getFirstOutput] connect $net
      $clock_pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
    }
  }
  estimate_parasitics -placement
  utl::info FLW 923 "gated branches, round $round: $inserted buffers, free flops at [format %.1f $free_mean] ps"
  if {$inserted == 0} {
    break
  }
}
