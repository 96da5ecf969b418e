# the scan input below a net, through the buffers that repair put on it
proc next_scan_input {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return "NULL"
}

proc scan_chain_members {block chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [next_scan_input $net]
  if {$first eq "NULL"} {
    utl::error FLW 927 "no flop found on chain $chain"
  }
  set ::scan_head_net [$first getNet]
  set iterm $first
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    lappend members $inst
    set iterm [next_scan_input [[$inst findITerm QN] getNet]]
  }
  return $members
}
