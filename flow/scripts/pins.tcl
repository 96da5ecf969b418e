source $::env(FLOW_SCRIPTS)/plan.tcl

set pin_block [ord::get_db_block]
set die [$pin_block getDieArea]
set die_x1 [expr {double([$die xMax]) / $plan_units}]
set die_y1 [expr {double([$die yMax]) / $plan_units}]

proc bus {name width {low 0}} {
  set pins {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend pins "$name\[$i\]"
  }
  return $pins
}

# M5 tracks run at 0.012 + 0.048 k and M4 tracks alike
proc on_track {value} {
  return [format %.3f [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]]
}

proc put_pin {name layer x y} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 910 "port $name not found"
  }
  set size [expr {$layer eq "M5" ? {0.024 0.192} : {0.192 0.024}}]
  place_pin -pin_name $name -layer $layer -location [list [on_track $x] [on_track $y]] \
    -pin_size $size -force_to_die_boundary
}

# evenly along the free parts of a span, given as {x0 x1} intervals
proc spread {pins intervals layer edge_coordinate horizontal} {
  set length 0.0
  foreach interval $intervals {
    set length [expr {$length + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set step [expr {$length / [llength $pins]}]
  if {$step < 0.096} {
    utl::error FLW 911 "[llength $pins] pins do not fit in $length um"
  }
  set offset [expr {$step / 2.0}]
  set index 0
  foreach interval $intervals {
    lassign $interval start end
    while {$index < [llength $pins] && $start + $offset <= $end} {
      set at [expr {$start + $offset}]
      if {$horizontal} {
        put_pin [lindex $pins $index] $layer $at $edge_coordinate
      } else {
        put_pin [lindex $pins $index] $layer $edge_coordinate $at
      }
      incr index
      set offset [expr {$offset + $step}]
    }
    set offset [expr {$offset - ($end - $start)}]
  }
}

proc subtract {intervals cuts} {
  foreach cut $cuts {
    lassign $cut cut0 cut1
    set kept {}
    foreach interval $intervals {
      lassign $interval start end
      if {$cut1 <= $start || $cut0 >= $end} {
        lappend kept $interval
        continue
      }
      if {$cut0 > $start} {
        lappend kept [list $start $cut0]
      }
      if {$cut1 < $end} {
        lappend kept [list $cut1 $end]
      }
    }
    set intervals $kept
  }
  return $intervals
}

set clearance $::env(FLOW_MACRO_CLEARANCE)

# south: handshakes and tags in the middle
set middle_pins [concat s_rd_valid s_rd_ready [bus s_rd_tag 6] s_wb_valid s_wb_ready [bus s_wb_tag 6]]
set middle_half [expr {[llength $middle_pins] * 0.384 / 2.0 + $clearance}]
set middle_cut [list [expr {$::plan(middle) - $middle_half}] [expr {$::plan(middle) + $middle_half}]]
spread $middle_pins [list [list [expr {$::plan(middle) - $middle_half + $clearance}] \
  [expr {$::plan(middle) + $middle_half - $clearance}]]] M5 0 1

# south: device d's data in its tenth, beside the macros standing there
set cuts [list $middle_cut]
foreach footprint $::plan(south) {
  lappend cuts [list [expr {[lindex $footprint 0] - $clearance}] [expr {[lindex $footprint 1] + $clearance}]]
}
for {set device 0} {$device < 10} {incr device} {
  set pins {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $device + $bit}]
    lappend pins "s_rd_data\[$index\]" "s_wb_data\[$index\]"
  }
  set start [expr {$::plan(core_x0) + $device * $::plan(tenth)}]
  set tenth [list [list $start [expr {$start + $::plan(tenth)}]]]
  spread $pins [subtract $tenth $cuts] M5 0 1
}

# north: clock and reset in the gap between the key maps
put_pin clk M5 $::plan(middle) $die_y1
put_pin rst_n M5 [expr {$::plan(middle) - 1.44}] $die_y1

# north: requests, configuration, release and credits by the sequencer, west of the region table
set north_pins [concat n_req_valid n_req_ready [bus n_req_data 64] \
  n_cfg_valid n_cfg_ready [bus n_cfg_data 32] \
  n_rel_valid n_rel_ready [bus n_rel_tag 6] [bus n_rel_status 2] \
  n_crd_valid n_crd_ready [bus n_crd_count 4]]
spread $north_pins [list [list $::plan(core_x0) [expr {$::plan(region,x) - $clearance}]]] M5 $die_y1 1

# west: scan inputs at the heights of their chains, events between
set chains $::env(FLOW_SCAN_CHAINS)
set band [expr {($::plan(core_y1) - $::plan(core_y0)) / $chains}]
set west_intervals [list [list $::plan(core_y0) $::plan(core_y1)]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$::plan(core_y0) + ($chain + 0.5) * $band}]
  put_pin "scan_in\[$chain\]" M4 0 $y
  put_pin "scan_out\[$chain\]" M4 $die_x1 $y
  set west_intervals [subtract $west_intervals [list [list [expr {$y - 0.5}] [expr {$y + 0.5}]]]]
}
spread [concat scan_en w_evt_valid w_evt_ready [bus w_evt_data 64]] $west_intervals M4 0 0

# every port placed
foreach bterm [$pin_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    utl::error FLW 912 "port [$bterm getName] has no place"
  }
}
