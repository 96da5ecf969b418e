set block [ord::get_db_block]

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
    for {set k 0} {$k < $count} {incr k} {
      insert_clock_delay [$inst findITerm CLK] $step_buffer "clock_delay_[incr ::flow_clock_delay_count]"
      incr inserted
    }
  }
  estimate_parasitics -placement
  utl::info FLW 923 "gated branches, round $round: $inserted buffers, free flops at [format %.1f $free_mean] ps"
  if {$inserted == 0} {
    break
  }
}
