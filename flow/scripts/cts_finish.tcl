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

# Each SRAM clock pin joins the net that feeds the nearest free leaf buffer. The SRAMs then
# clock one buffer, about 40 ps, ahead of their registers, which covers most of their 50 ps
# hold time on every input at the cost of as much setup time on those inputs.
foreach pin $::flow_sram_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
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
  $iterm connect $best
  set distance [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]
  utl::info FLW 922 "$inst_name/$pin_name on [$best getName], $distance um from the leaf buffer"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/port_clock.tcl
source $::env(FLOW_SCRIPTS)/port_clock.tcl
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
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
