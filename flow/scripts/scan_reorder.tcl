# Chains stitched by location alone pass between flops of different leaf nets at almost every
# step, and each such step needs hold buffers. After the tree each chain keeps its flops but
# visits them leaf by leaf, west to east by the leaves' mean position, so that most steps
# join two flops of one leaf.
source $::env(FLOW_SCRIPTS)/scan_procs.tcl

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set old_scan_nets {}
for {set chain 0} {$chain < $::env(FLOW_SCAN_CHAINS)} {incr chain} {
  set members [scan_chain_members $block $chain]
  # the buffer that the old last flop drives on the way to scan_out
  set out_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  while {1} {
    set driver [[[$out_buffer getFirstInput] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set out_buffer [$driver getInst]
  }
  if {$driver eq "NULL" || [$driver getInst] ne [lindex $members end]} {
    utl::error FLW 925 "chain $chain does not end on scan_out\[$chain\]"
  }

  # leaves in order of their members' mean x
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list [lindex [$inst getLocation] 0] $inst]
  }
  set keyed {}
  dict for {leaf entries} $groups {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $entries]}] [lsort -integer -index 0 $entries]]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach entry [lindex $group 1] {
      lappend order [lindex $entry 1]
    }
  }

  # no chain ends on a synchronizer's first stage
  if {[string match $::env(FLOW_SYNCHRONIZER_FIRST) [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  # stitch again
  foreach inst $order {
    lappend old_scan_nets [[[$inst findITerm SI] getNet] getName]
  }
  set previous $::scan_head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [$out_buffer getFirstInput]
  $buffer_input disconnect
  $buffer_input connect $previous

  puts $report [format "chain %d length %d first %s last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  utl::info FLW 926 "chain $chain: [llength $order] flops on [dict size $groups] leaves"
}
close $report

# buffers that fed only the old scan inputs
set removed 0
foreach name [lsort -unique $old_scan_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver getFirstInput] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
utl::info FLW 928 "$removed buffers without loads removed"
estimate_parasitics -placement
