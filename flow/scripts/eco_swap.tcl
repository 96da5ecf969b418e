source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_filled.odb 5_1_grt.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The full detailed route moves wires on every net, so a few endpoints miss again by some
# picoseconds. Threshold flavours are swapped in place, which needs no new wire: SLVT on the
# failing setup paths, LVT back on the failing hold paths. LVT and SLVT cells of one function
# share their footprint and pins. The session reads the routed, filled block with the
# extraction of the session before and extracts nothing itself, so the router's wires stay.
proc flavour_twin {master from to} {
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL"} {
      continue
    }
    set inst [$pin getInst]
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# Each search frees the paths of the one before, so the cells are taken from a search at once.
proc failing_cells {delay margin} {
  set cells {}
  set path_ends [find_timing_paths -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $path_ends {
    lappend cells {*}[path_cells $path_end]
  }
  return [list [llength $path_ends] [lsort -unique $cells]]
}

proc swap_flavour {cells from to} {
  set swapped 0
  foreach inst $cells {
    set twin [flavour_twin [[$inst getMaster] getName] $from $to]
    if {$twin ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr swapped
    }
  }
  return $swapped
}

for {set round 0} {$round < $::env(FLOW_SWAP_ROUNDS)} {incr round} {
  lassign [failing_cells max $::env(FLOW_SWAP_SETUP_MARGIN)] setup_count setup_cells
  lassign [failing_cells min 0] hold_count hold_cells
  if {$setup_count + $hold_count == 0} {
    break
  }
  set faster [swap_flavour $setup_cells L SL]
  set slower [swap_flavour $hold_cells SL L]
  utl::info FLW 950 "flavour swap, round $round: $setup_count setup and $hold_count hold endpoints, $faster cells to SLVT, $slower to LVT"
  if {$faster + $slower == 0} {
    break
  }
}

# Sign-off extracts on its own and reads slew and hold a few picoseconds away from this
# session. Data pins within reach of the slew limit get an SLVT driver. A hold endpoint near
# failing whose path is LVT already, at a register or a memory, gets its capture leaf buffer
# in SLVT, which clocks it earlier; the swap stays only if no more endpoints come near
# failing, the worst hold slack does not fall and no setup endpoint fails by it.
if {$::env(FLOW_SWAP_SLEW_PINS) eq "all"} {
  set data_pins [get_pins -hierarchical -filter "direction == input" *]
} else {
  set data_pins [all_registers -data_pins]
}
set drivers {}
foreach pin $data_pins {
  if {[get_property $pin slew_max] > $::env(FLOW_SWAP_SLEW_LIMIT)} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
}
set drivers [lsort -unique $drivers]
utl::info FLW 951 "[llength $drivers] drivers of slow data pins, [swap_flavour $drivers L SL] to SLVT"

proc hold_state {margin} {
  set count [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]]
  return [list $count [worst_slack -min]]
}

# the buffer that clocks an endpoint's cell, a register's or a memory's
proc clock_leaf {pin} {
  if {$pin eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$pin getInst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set driver [$net getFirstOutput]
      return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
  }
  return "NULL"
}

set margin $::env(FLOW_SWAP_HOLD_MARGIN)
set leaves {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
  set leaf [clock_leaf [sta::sta_to_db_pin [get_property $path_end endpoint]]]
  if {$leaf ne "NULL"} {
    lappend leaves $leaf
  }
}
# by name, since the order of the handles changes from one session to the next
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

foreach leaf [by_name $leaves] {
  set master [[$leaf getMaster] getName]
  set twin [flavour_twin $master L SL]
  if {$twin eq ""} {
    continue
  }
  lassign [hold_state $margin] count worst
  set setup [worst_slack -max]
  $leaf swapMaster [[ord::get_db] findMaster $twin]
  lassign [hold_state $margin] new_count new_worst
  if {$new_count > $count || $new_worst < $worst || ([worst_slack -max] < 0 && [worst_slack -max] < $setup)} {
    $leaf swapMaster [[ord::get_db] findMaster $master]
    utl::info FLW 952 [format "leaf %s kept in LVT: %d to %d endpoints within %.1f ps, worst %.1f to %.1f ps" \
      [$leaf getName] $count $new_count $margin $worst $new_worst]
  } else {
    utl::info FLW 953 [format "leaf %s to SLVT: %d to %d endpoints within %.1f ps, worst %.1f to %.1f ps" \
      [$leaf getName] $count $new_count $margin $worst $new_worst]
  }
}

# An endpoint still near failing climbs its clock tree from the leaf, one buffer level at a
# time, and each buffer on the way is tried in SLVT on the same terms, and only while no setup
# endpoint fails by it. The tree's buffers above a leaf clock many registers, so each swap is
# judged on the whole design. In clean_6 the hold path from s_rd_data[49] to its beat register
# read -5.4 ps on the global route after the last round of hold buffers.
proc clock_parent {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return "NULL"
  }
  set driver [[$input getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

for {set level 1} {$level <= $::env(FLOW_SWAP_CLOCK_LEVELS)} {incr level} {
  set buffers {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set buffer [clock_leaf [sta::sta_to_db_pin [get_property $path_end endpoint]]]
    for {set step 0} {$step < $level && $buffer ne "NULL"} {incr step} {
      set buffer [clock_parent $buffer]
    }
    if {$buffer ne "NULL"} {
      lappend buffers $buffer
    }
  }
  foreach buffer [by_name $buffers] {
    set master [[$buffer getMaster] getName]
    set twin [flavour_twin $master L SL]
    if {$twin eq ""} {
      continue
    }
    lassign [hold_state $margin] count worst
    set setup [worst_slack -max]
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    lassign [hold_state $margin] new_count new_worst
    set new_setup [worst_slack -max]
    set report [format "clock buffer %s, level %d: %d to %d endpoints within %.1f ps, worst %.1f to %.1f ps, setup %.1f to %.1f ps" \
      [$buffer getName] $level $count $new_count $margin $worst $new_worst $setup $new_setup]
    if {$new_count > $count || $new_worst < $worst || ($new_setup < 0 && $new_setup < $setup)} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      utl::info FLW 954 "$report, kept in LVT"
    } else {
      utl::info FLW 955 "$report, to SLVT"
    }
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
