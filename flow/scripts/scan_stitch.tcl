set block [ord::get_db_block]

# The flow skips this placement when every port is placed, as here. The chains are ordered
# by location, which needs the cells placed first.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# synchronizer first stages, fed from a port through buffers at most
proc from_port {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set input [$inst getFirstInput]
  if {$input eq "NULL"} {
    return 0
  }
  return [from_port [$input getNet]]
}

set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  if {[string match $::env(FLOW_SYNCHRONIZER_FIRST) [$inst getName]] && [from_port [[$inst findITerm D] getNet]]} {
    lappend first_stages $inst
  }
}

# eight bands by height, equal within one flop, each running west to east
set chains $::env(FLOW_SCAN_CHAINS)
set count [llength $flops]
set flops [lsort -integer -index 1 $flops]
set start 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set members [lsort -integer -index 0 [lrange $flops $start [expr {$start + $length - 1}]]]
  set start [expr {$start + $length}]
  set order [lmap entry $members {lindex $entry 2}]

  # no chain ends on a synchronizer's first stage
  if {[lindex $order end] in $first_stages} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $previous
  }
  set index 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  # The port had a tie cell; a buffer from the last flop takes its place.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  set net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_SCAN_BUFFER)] "scan_out_buffer_$chain"]
  [$buffer getFirstInput] connect $previous
  [$buffer getFirstOutput] connect $net
  set last [[lindex $order end] getBBox]
  $buffer setLocation [$last xMin] [$last yMin]
  $buffer setPlacementStatus PLACED
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "chain %d length %d first %s last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "scan: $count flops in $chains chains"
