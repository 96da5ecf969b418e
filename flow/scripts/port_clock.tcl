# Port budgets count from the mean clock arrival, so a register on a port path may sit at most
# 5% of the period from it. A late one moves up to the net that feeds its leaf buffer, and
# an early one gets a delay buffer ahead of its clock pin. The hook runs this twice, since a
# move up can overshoot by more than the window.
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
set mean [mean_arrival $all_pins]
set window $::env(FLOW_PORT_CLOCK_WINDOW)
set moved 0
set delayed 0
if {![info exists ::flow_port_delay_count]} {
  set ::flow_port_delay_count 0
}
foreach name $port_registers {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  set offset [expr {[get_property [get_pins $name/CLK] arrival_max_rise] - $mean}]
  set leaf_driver [[$clock_pin getNet] getFirstOutput]
  set closer 0
  if {$offset > $window && $leaf_driver ne "NULL" && [clock_buffer [$leaf_driver getInst]]} {
    set driver_input [[$leaf_driver getInst] getFirstInput]
    set parent_pin [get_pins "[[$leaf_driver getInst] getName]/[[$driver_input getMTerm] getName]"]
    set closer [expr {abs([get_property $parent_pin arrival_max_rise] - $mean) < $offset}]
  }
  if {$closer} {
    set parent [$driver_input getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
  } elseif {$offset < -$window} {
    insert_clock_delay $clock_pin $::env(FLOW_CLOCK_DELAY_BUFFER) "port_clock_delay_[incr ::flow_port_delay_count]"
    incr delayed
  }
}
estimate_parasitics -placement
utl::info FLW 924 "[llength $port_registers] port registers: $moved moved up a level, $delayed delayed, mean arrival [format %.1f $mean] ps"
