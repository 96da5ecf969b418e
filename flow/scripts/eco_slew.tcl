source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# The late change's nets are split on their placement estimates, before they have wire. In
# late_5 one BUFx24 in SLVT drove 28 loads of the patch some 90 um away through 36 fF of wire,
# and the far loads slewed at 328 ps on the extraction after the route, which no flavour swap
# mends. Loads slower than the swaps' aim are split here on the extraction and routed again.
set split_list $::env(RESULTS_DIR)/5_3_eco_slew.txt
file delete -force $split_list
set pins [llength [slow_load_pins $::env(FLOW_SWAP_SLEW_LIMIT)]]

# Drivers past their capacitance limit on the extraction take the next drive strength. clean_9
# left u_trial_unit/_16081_ at 27.97 fF against 23.04 fF after this stage, which split slow
# loads only.
proc heavy_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      set iterm [iterm_of_pin $name]
      if {$iterm eq "NULL"} {
        utl::error FLW 993 "no pin $name"
      }
      lappend drivers [$iterm getInst]
    } elseif {[string match *VIOLATED* $line]} {
      utl::error FLW 994 "unread capacitance line: $line"
    }
  }
  return [lsort -unique $drivers]
}
set heavy [heavy_drivers]
if {$pins == 0 && [llength $heavy] == 0} {
  utl::info FLW 990 "no load slower than $::env(FLOW_SWAP_SLEW_LIMIT) ps and no driver past its capacitance limit, nothing to route again"
  exit
}

# fill cells out of the way, and cells and nets as they stand
remove_fillers
set placed [cell_places $block]
set connections [net_connections $block]

# Slow loads far from the driver of a net with few loads get a buffer halfway between the
# two, since a stronger driver does not speed up a long wire. In trial g of late_6 the patch
# tied two gates of the domain unit at x = 63 um to buffer_write_slot[2], driven from
# x = 247 um through 60 fF of wire, and they slewed at 462 ps after the driver had been
# resized twice.
set units [$block getDbUnitsPerMicron]
set far_nets [dict create]
foreach name [slow_load_pins $::env(FLOW_SWAP_SLEW_LIMIT)] {
  set iterm [iterm_of_pin $name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  lassign [$iterm getAvgXY] ok x y
  lassign [$driver getAvgXY] ok driver_x driver_y
  set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $units}]
  if {[llength $loads] < $::env(FLOW_ECO_SPLIT_LOADS) && $distance > $::env(FLOW_ECO_FAR_LOAD_DISTANCE)} {
    dict lappend far_nets [$net getName] $iterm
  }
}
set far_buffers 0
dict for {name far} $far_nets {
  set driver [[[$block findNet $name] getFirstOutput] getAvgXY]
  lassign $driver ok driver_x driver_y
  set x [expr {([tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / [llength $far] + $driver_x) / 2.0}]
  set y [expr {([tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 2}]] / [llength $far] + $driver_y) / 2.0}]
  set pins [lmap iterm $far {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  incr far_buffers
  insert_buffer -buffer_cell $::env(FLOW_ECO_SPLIT_BUFFER) -load_pins $pins -location [list [expr {$x / $units}] [expr {$y / $units}]] \
    -buffer_name eco_far_$far_buffers -net_name eco_far_${far_buffers}_net
  utl::info FLW 997 "$name: [llength $far] far loads behind a buffer halfway to the driver"
}

# An output port that slews past the aim takes the next drive strength at its driver, since
# the split of slow loads leaves ports alone. After trial g2's slew route of late_6 the
# extraction read s_wb_data[14] at 324.2 ps behind a BUFx2 136 um from the port.
foreach name [slow_load_pins $::env(FLOW_SWAP_SLEW_LIMIT)] {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
    continue
  }
  strengthen_driver $name [[[sta::sta_to_db_port $port] getNet] getFirstOutput]
}

split_slow_loads $::env(FLOW_SWAP_SLEW_LIMIT) $::env(FLOW_ECO_SPLIT_BUFFER) $::env(FLOW_ECO_SPLIT_LOADS)
set load_buffers 0
foreach inst $heavy {
  set master [[$inst getMaster] getName]
  set stronger [stronger_master $master]

  # A driver that has no stronger cell gives its loads to a buffer beside it. In a trial on
  # clean_10's database the AOI21x1 u_trial_unit/_16081_, already the largest of its kind,
  # drove 17 loads of the patch through 24.6 fF against its limit of 23.04 fF.
  if {$stronger eq ""} {
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    incr load_buffers
    insert_buffer -buffer_cell $::env(FLOW_ECO_SPLIT_BUFFER) -load_pins $pins \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_load_$load_buffers -net_name eco_load_${load_buffers}_net
    utl::info FLW 995 "[$inst getName]: no stronger driver than $master, [llength $loads] loads behind a buffer"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $stronger]
  utl::info FLW 996 "[$inst getName]: $master to $stronger for its capacitance limit"
}
set changed [legalize_changed $block $placed]
set touched [touched_nets $block $connections $changed]
utl::info FLW 991 "[llength $changed] cells added, resized or moved, [dict size $touched] nets to route again"

# Slow pins that the steps above leave alone, output ports and clock pins, change nothing. The
# second round of trial g2 of late_6 found only such pins and routed the whole block again.
if {[dict size $touched] == 0} {
  utl::info FLW 992 "nothing changed, nothing to route again"
  exit
}

# As in the change, the touched nets lose their wires and every net takes a new global route,
# and the router later routes only the nets without wire.
destroy_wires $touched
source_env_var_if_exists FASTROUTE_TCL
set_routing_layers -clock $::env(FLOW_ECO_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(FLOW_ECO_LAYER_ADJUSTMENT)
global_route
global_connect

set listing [open $split_list w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_global.odb
