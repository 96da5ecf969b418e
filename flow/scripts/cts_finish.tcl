set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/clock_procs.tcl

# leaf buffers of the free branches, reached from clk through buffers and inverters only
set leaves {}
foreach net [clock_nets [$block findNet clk]] {
  set driver [$net getFirstOutput]
  if {[llength [flop_pins $net]] > 0 && $driver ne "NULL" && [clock_buffer [$driver getInst]]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [[[$driver getInst] getFirstInput] getNet] $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 921 "no free leaf of the clock tree found"
}

# Each SRAM gets a clock buffer of its own, fed from the net above the nearest free leaf
# buffer's input, so that it clocks about one buffer (40 ps) ahead of its registers. That
# covers most of the SRAMs' 50 ps hold time on every input at the cost of as much setup time.
# The SRAM clock pins take 25 fF each, so hung straight on a tree net they slowed it and
# every leaf below it by up to 100 ps.
set sram_instances [lsort -unique [lmap pin $::flow_sram_clock_pins {lindex $pin 0}]]
set sram_count 0
foreach inst_name $sram_instances {
  set inst [$block findInst $inst_name]
  set pins [lmap pin [lsearch -all -inline -exact -index 0 $::flow_sram_clock_pins $inst_name] {lindex $pin 1}]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $best
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [clock_buffer [$driver getInst]]} {
    set feed [[[$driver getInst] getFirstInput] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUF_LIST)] "sram_clock_[incr sram_count]"]
  set net [odb::dbNet_create $block "sram_clock_${sram_count}_net"]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $feed
  [$buffer getFirstOutput] connect $net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $net
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  utl::info FLW 922 "$inst_name ([join $pins {, }]) on [$buffer getName], fed from [$feed getName]"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/port_clock.tcl
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# The balancing and the port mending moved the mean arrival, so the budgets are read again
# before the repair.
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_skew
report_tns
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
repair_timing_helper
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
