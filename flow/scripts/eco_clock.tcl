# Routed wires move registers on port paths away from the mean arrival that the tree step left
# (up to 45 ps in eco_1), and draw some leaves long enough for a slow edge at their clock pins.
# The step runs on the global route's estimates and again on the extraction. Every decision
# is taken from the timing before the first edit, since an edited net has no parasitics until
# it is routed again. The caller sets the window and the slew limit.
set window $::clock_mend_window
set limit $::clock_mend_limit
set slew_limit $::clock_mend_slew

set all_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend all_pins [get_full_name $pin]
}
set mean [mean_arrival $all_pins]

# clock pins later than a limit, by leaf
proc leaves_over {property limit} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin $property] <= $limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [clock_buffer [$driver getInst]]} {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# The tree builder places each buffer of a gated branch at the middle of the branch's sinks,
# which can lie far from the leaves it drives. In clean_3 the buffer above seven of the trial
# unit's second-set leaves stood 80 um east of them with a dummy load beside it, and those
# leaves' registers were the block's latest at 600.7 ps. A buffer that feeds a leaf with a
# register later than the target moves to the middle of the leaf buffers it drives, and its
# dummy loads go. A gate whose registers arrive more than a levelling step after the mean,
# and after the target, loses one of its levelling buffers.
set insertion_target $::clock_mend_insertion
set units [$block getDbUnitsPerMicron]
set move_distance [expr {int($::clock_mend_move_distance * $units)}]
set relocations [dict create]
set late_gates [dict create]
dict for {name leaf} [leaves_over arrival_max_rise $insertion_target] {
  set driver [$leaf getFirstOutput]
  set parent [[[$driver getInst] getFirstInput] getNet]
  set above [$parent getFirstOutput]
  if {$above ne "NULL" && [clock_buffer [$above getInst]]} {
    dict set relocations [[$above getInst] getName] [$above getInst]
  }
  set net $parent
  for {set level 0} {$level < 8} {incr level} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict set late_gates [$inst getName] $inst
      break
    }
    if {![clock_buffer $inst]} {
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
}

set dummy_loads {}
dict for {name buffer} $relocations {
  set sx 0
  set sy 0
  set count 0
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![clock_buffer $load]} {
      continue
    }
    set output [[$load getFirstOutput] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] <= 1} {
      lappend dummy_loads $load
      continue
    }
    lassign [$load getLocation] x y
    incr sx $x
    incr sy $y
    incr count
  }
  lassign [$buffer getLocation] bx by
  if {$count == 0} {
    dict unset relocations $name
    continue
  }
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  if {abs($cx - $bx) + abs($cy - $by) <= $move_distance} {
    dict unset relocations $name
    continue
  }
  dict set relocations $name [list $buffer $cx $cy]
}

set relevels {}
set ::eco_clock_shift [dict create]
dict for {name gate} $late_gates {
  set clock_pin [$gate findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *clock_delay_* [[$driver getInst] getName]]} {
    continue
  }
  set gated_pins [flop_clock_pins [[$gate findITerm GCLK] getNet]]
  set gated_mean [mean_arrival $gated_pins]
  if {$gated_mean - $mean > $::env(FLOW_CLOCK_DELAY_STEP)} {
    lappend relevels $clock_pin
    set step [expr {[pin_arrival $clock_pin] - [pin_arrival [[$driver getInst] getFirstInput]]}]
    foreach pin $gated_pins {
      dict set ::eco_clock_shift $pin -$step
    }
    utl::info FLW 946 [format "gate %s: registers %.1f ps after the mean, one levelling buffer goes" $name [expr {$gated_mean - $mean}]]
  }
}
utl::info FLW 947 "insertion target $insertion_target ps: [dict size $relocations] clock buffers move to their leaves, [llength $dummy_loads] dummy loads go, [llength $relevels] gates lose a levelling buffer"

# Port registers are judged against the mean that the levelling edits leave, since those move
# many registers at once. In clean_5 they took the mean 2.6 ps earlier after the port registers
# had been judged, and held[24] of the request path failed port skew by 1.0 ps at sign-off.
set shift_sum 0.0
foreach step [dict values $::eco_clock_shift] {
  set shift_sum [expr {$shift_sum + $step}]
}
set measured_mean $mean
set mean [expr {$mean + $shift_sum / [llength $all_pins]}]

# Registers on port paths, against the mean arrival of all registers. Sign-off gives the scan
# ports budgets in functional mode too, so the chains' first and last registers count here as
# well. clean_3 left them out and failed port skew by 8 ps on a chain's last register.
set ::eco_port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_|n_|w_|rst_n|scan_in|scan_out)} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach name [port_registers $bterm $direction] {
    dict set ::eco_port_registers $name 1
  }
}
utl::info FLW 940 [format "%d port registers, mean arrival %.1f ps, %.1f ps once the levelling buffers go" \
  [dict size $::eco_port_registers] $measured_mean $mean]

proc port_pins_below {net} {
  set pins {}
  foreach below [clock_nets $net] {
    foreach iterm [$below getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $::eco_port_registers [[$iterm getInst] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The net up the tree at which a clock pin should sit so that the port registers below it come
# within the window, or the highest that keeps the earliest of them inside the wider limit.
# Held to the window, clean_5's request registers could not move, as one step up took its
# earliest register 33 ps before the mean.
proc earlier_net {clock_pin best worst window limit} {
  set here [pin_arrival $clock_pin]
  set net [$clock_pin getNet]
  set chosen ""
  for {set level 0} {$level < 3} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] getFirstInput]
    set gain [expr {$here - [pin_arrival $input]}]
    if {$best - $gain < -$limit} {
      break
    }
    set net [$input getNet]
    set chosen [list $net $gain]
    if {$worst - $gain <= $window} {
      break
    }
  }
  return $chosen
}

proc pin_shift {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[dict exists $::eco_clock_shift $name]} {
    return [dict get $::eco_clock_shift $name]
  }
  return 0.0
}

proc offsets {pins mean} {
  return [lmap pin $pins {expr {[pin_arrival $pin] + [pin_shift $pin] - $mean}}]
}

# late branches behind clock gates move up the tree as a whole
set moves {}
set moved_pins [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst findITerm CLK] in $relevels} {
    continue
  }
  set pins [port_pins_below [[$inst findITerm GCLK] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set values [offsets $pins $mean]
  set worst [tcl::mathfunc::max {*}$values]
  set best [tcl::mathfunc::min {*}$values]
  if {$worst <= $window} {
    continue
  }
  set chosen [earlier_net [$inst findITerm CLK] $best $worst $window $limit]
  if {$chosen ne ""} {
    lappend moves [list [$inst findITerm CLK] {*}$chosen]
    foreach pin $pins {
      dict set moved_pins $pin 1
    }
    utl::info FLW 941 [format "gate %s: port registers %+.1f to %+.1f ps, moves up by %.1f ps" \
      [$inst getName] $best $worst [lindex $chosen 1]]
  }
}

# other late leaves move their buffer up, one leaf a parent net
set leaves [dict create]
foreach name [dict keys $::eco_port_registers] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {![dict exists $moved_pins $clock_pin]} {
    dict lappend leaves [[$clock_pin getNet] getName] $clock_pin
  }
}
set parents [dict create]
dict for {leaf pins} $leaves {
  set values [offsets $pins $mean]
  set worst [tcl::mathfunc::max {*}$values]
  set best [tcl::mathfunc::min {*}$values]
  set driver [[$block findNet $leaf] getFirstOutput]
  if {$worst <= $window || $driver eq "NULL" || ![clock_buffer [$driver getInst]]} {
    continue
  }
  set input [[$driver getInst] getFirstInput]
  set parent [[$input getNet] getName]
  if {[dict exists $parents $parent]} {
    continue
  }
  set chosen [earlier_net $input $best $worst $window $limit]
  if {$chosen ne ""} {
    dict set parents $parent 1
    lappend moves [list $input {*}$chosen]
    foreach pin $pins {
      dict set moved_pins $pin 1
    }
    utl::info FLW 942 [format "leaf %s: port registers %+.1f to %+.1f ps, moves up by %.1f ps" \
      $leaf $best $worst [lindex $chosen 1]]
  }
}

# early port registers get a delay buffer at their clock pin
set delays {}
foreach name [dict keys $::eco_port_registers] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {[pin_arrival $clock_pin] + [pin_shift $clock_pin] - $mean < -$window} {
    lappend delays $clock_pin
  }
}

# leaves with a slow edge at a clock pin are split: the far half of their loads gets a buffer of
# its own, fed from the net that feeds the leaf's buffer
set splits [leaves_over slew_max $slew_limit]
utl::info FLW 943 "[llength $moves] clock pins move up the tree, [llength $delays] port registers get a delay buffer, [dict size $splits] leaves split"

# edits
foreach move $moves {
  lassign $move clock_pin net gain
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  # levelling buffers left without a load go
  while {[llength [$old getITerms]] == 1} {
    set driver [$old getFirstOutput]
    if {$driver eq "NULL" || ![string match *clock_delay_* [[$driver getInst] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set above [[$buffer getFirstInput] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old
    set old $above
  }
}

set ::clock_mend_moved_nets {}
dict for {name relocation} $relocations {
  lassign $relocation buffer cx cy
  lassign [$buffer getLocation] bx by
  $buffer setLocation $cx $cy
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::clock_mend_moved_nets [[$iterm getNet] getName]
    }
  }
  utl::info FLW 948 [format "%s moves from %.1f %.1f to %.1f %.1f um" $name \
    [expr {double($bx) / $units}] [expr {double($by) / $units}] [expr {double($cx) / $units}] [expr {double($cy) / $units}]]
}
foreach load [lsort -unique $dummy_loads] {
  set output [[$load getFirstOutput] getNet]
  odb::dbInst_destroy $load
  if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
foreach clock_pin $relevels {
  remove_clock_delay $clock_pin
}

set split_count 0
dict for {name net} $splits {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] dx dy
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend loads [list $iterm $distance $x $y]
    set far [expr {max($far, $distance)}]
  }
  set moving {}
  foreach load $loads {
    if {[lindex $load 1] > $far / 2} {
      lappend moving $load
    }
  }
  if {[llength $moving] == 0 || [llength $moving] == [llength $loads]} {
    continue
  }
  set sx 0
  set sy 0
  foreach load $moving {
    incr sx [lindex $load 2]
    incr sy [lindex $load 3]
  }
  set buffer_name "eco_clock_split_[incr split_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(FLOW_CLOCK_BUFFER)] $buffer_name]
  set branch [odb::dbNet_create $block "${buffer_name}_net"]
  $branch setSigType CLOCK
  [$buffer getFirstInput] connect [[[$driver getInst] getFirstInput] getNet]
  [$buffer getFirstOutput] connect $branch
  foreach load $moving {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {$sx / [llength $moving]}] [expr {$sy / [llength $moving]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 944 "$name: [llength $moving] of [llength $loads] loads on $buffer_name"
}

set delay_count 0
foreach clock_pin $delays {
  insert_clock_delay $clock_pin $::env(FLOW_CLOCK_DELAY_BUFFER) "eco_clock_delay_[incr delay_count]"
}
