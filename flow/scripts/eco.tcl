source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl
source $::env(FLOW_SCRIPTS)/endpoint_slacks.tcl
source $::env(FLOW_SCRIPTS)/hold_buffers.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]

# Nets that the kept extraction lacks take the estimate. read_spef drops every estimated
# parasitic, so both go into one file, read once. Read the other way round, as up to clean_2,
# the edited nets had no wire at all. The estimator is left on placement, since a buffer
# inserted while it follows the global route stopped with EST-0104 (inconsistent parasitics
# state) after EST-0026 on the pins that the old route lacks.
proc read_with_estimates {mode kept} {
  estimate_parasitics -$mode -spef_file $::env(RESULTS_DIR)/5_3_eco_estimate.spef
  set corner [lindex $::env(CORNERS) 0]
  exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/spef_with_estimates.py $kept \
    $::env(RESULTS_DIR)/5_3_eco_estimate_$corner.spef $::env(RESULTS_DIR)/5_3_eco_mixed.spef
  if {$mode eq "global_routing"} {
    estimate_parasitics -placement
  }
  read_parasitics $::env(RESULTS_DIR)/5_3_eco_mixed.spef
}

# The nets to route again are timed on their global route and the rest as extracted.
proc time_global_route {touched label} {
  set listing [open $::env(RESULTS_DIR)/5_3_eco_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $listing $name
  }
  close $listing
  exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/spef_without.py $::env(RESULTS_DIR)/5_3_eco_routed.spef \
    $::env(RESULTS_DIR)/5_3_eco_nets.txt $::env(RESULTS_DIR)/5_3_eco_global.spef
  read_with_estimates global_routing $::env(RESULTS_DIR)/5_3_eco_global.spef
  report_slack $label
  report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0 -format end -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {cap slew} -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 1
}

# extracted parasitics of the routed block, from a session of their own
set ::clock_tree_built 1
set routed_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
read_parasitics $routed_spef
report_slack "routed"
write_endpoint_slacks $::env(RESULTS_DIR)/5_3_routed_slacks.txt

# cells and nets as routed, to find what the change touches
set placed [cell_places $block]
set routed_pins [net_connections $block]

# A functional change, where the late change gives one, comes first. Every net that it made
# or edited is marked for the router below.
set ::late_dirty {}
if {[info exists ::env(FLOW_ECO_CHANGE_TCL)]} {
  source $::env(FLOW_ECO_CHANGE_TCL)
}

# The new cells are legalized before any timing is read. Left where the global placer put
# them, many new cells overlap, and in late_3 the repair read their nets at 0.5 to 1 fF where
# the legalized places gave 3 to 5 fF, so that setup came out 120 ps worse than repaired.
legalize_changed $block $placed

set ::clock_mend_window $::env(FLOW_ECO_PORT_WINDOW)
set ::clock_mend_limit $::env(FLOW_ECO_PORT_LIMIT)
set ::clock_mend_slew $::env(FLOW_ECO_CLOCK_SLEW)
set ::clock_mend_insertion $::env(FLOW_ECO_INSERTION_TARGET)
set ::clock_mend_move_distance $::env(FLOW_ECO_CLOCK_MOVE_DISTANCE)
source $::env(FLOW_SCRIPTS)/eco_clock.tcl

# An edited net keeps no extracted parasitics but the estimate from placement.
set edited [open $::env(RESULTS_DIR)/5_3_eco_clock_nets.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] ne [net_pins $net]} {
    puts $edited $name
  }
}
foreach name [lsort -unique $::clock_mend_moved_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} {
    puts $edited $name
  }
}
close $edited
exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/spef_without.py $routed_spef \
  $::env(RESULTS_DIR)/5_3_eco_clock_nets.txt $::env(RESULTS_DIR)/5_3_eco_kept.spef
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_wire_rc -clock -layer M5
read_with_estimates placement $::env(RESULTS_DIR)/5_3_eco_kept.spef
report_slack "clock tree mended"

# slew first, since a slow edge spoils the delays that setup and hold repair read
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -verbose

# repair_design reads a routed net's wire from its estimate, not from its extraction. In
# clean_6 a BUFx24 to 66 loads in the trial unit, routed low, read 388 ps at its far loads on
# the extraction, and repair_design left it.
split_slow_loads $::env(FLOW_ECO_SPLIT_SLEW) $::env(FLOW_ECO_SPLIT_BUFFER) $::env(FLOW_ECO_SPLIT_LOADS)
if {[info procs late_setup_uncertainty] ne ""} {
  late_setup_uncertainty $::env(FLOW_LATE_SETUP_UNCERTAINTY)
}
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -setup_margin 0 -verbose
insert_hold_buffers $::env(FLOW_ECO_HOLD_MARGIN) $::env(FLOW_HOLD_BUFFER) 4 25
report_slack "repaired"
if {[info procs late_setup_uncertainty_remove] ne ""} {
  late_setup_uncertainty_remove
}

set changed [legalize_changed $block $placed]
set touched [touched_nets $block $routed_pins $changed]

# The incremental route of route_3, clean_1 and clean_2 stopped with DRT-1231 on the scan-enable
# pin of a flop that kept its wires, and each restart cost 10 to 20 minutes. In clean_2 no cell
# within a row of that flop had changed, so every scan-enable net is routed again from the
# first attempt.
set enable_nets 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set touched [$net getName] $net
      incr enable_nets
      break
    }
  }
}
utl::info FLW 939 "$enable_nets scan-enable nets routed again"

# The nets to route again lose their wires and every net takes a new global route (about
# 20 s), and the detailed router then routes only the nets without wire. An incremental global
# route started after the edits, in a session that had not routed, saved no guide for any
# dirty net, and one started before them stopped repair_timing twice with GRT-0703 (no
# segment connects to the pin position) in late_3.
foreach name $::late_dirty {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
destroy_wires $touched
source_env_var_if_exists FASTROUTE_TCL

# The tree was routed on M4 and up, but a clock net that the change edits may use every signal
# layer. In clean_2 one such net, held to M4 to M7 through the trial unit, took about 230 um
# of wire for a 30 um span and 140 ps of clock delay that its estimate had not shown, which
# failed hold by 99 ps at the fast corner.
set_routing_layers -clock $::env(FLOW_ECO_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every other net keeps its wires, so the route needs less of the stock reserve of 25% a
# layer. With it, clean_2 sent some edited nets round 200 to 400 um in the trial unit.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(FLOW_ECO_LAYER_ADJUSTMENT)
global_route
global_connect
time_global_route $touched "global route of the change"

# Setup is repaired once more on the global route of every net, as the stock flow does after
# its global route. In late_3's fourth rerun the repair on placement estimates reached +105 ps
# on the new logic's paths and the global route then read -132.6 ps, where nets of the patch
# in the trial unit carried 11 to 12 fF at slews over 100 ps. The extraction of the kept nets
# gives way to their global route for this repair only.
estimate_parasitics -global_routing
if {[info procs late_setup_uncertainty] ne ""} {
  late_setup_uncertainty $::env(FLOW_LATE_GLOBAL_UNCERTAINTY)
}
set places [cell_places $block]
set connections [net_connections $block]
global_route -start_incremental

# OpenROAD died with signal 11 in this repair's buffer removal (its slew estimate after a
# removal) on the late change of clean_8, so a flow variant may leave that move out here.
set global_repair_options {}
if {!$::env(FLOW_ECO_GLOBAL_BUFFER_REMOVAL)} {
  lappend global_repair_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 -verbose {*}$global_repair_options
set repair_changed [legalize_changed $block $places]
global_route -end_incremental
if {[info procs late_setup_uncertainty_remove] ne ""} {
  late_setup_uncertainty_remove
}
set repair_touched [touched_nets $block $connections $repair_changed]
destroy_wires $repair_touched

# A flow variant may keep the repair's incremental global route. A full route after it
# moved the detours of the late change's nets in trial runs on clean_10's database, and its
# worst path went from +2.5 ps at the repair's 100 ps of uncertainty to -94.9 ps without it.
if {$::env(FLOW_ECO_REPAIR_FULL_ROUTE)} {
  global_route
}
global_connect
lappend changed {*}$repair_changed
set touched [dict merge $touched $repair_touched]
time_global_route $touched "setup repaired on the global route"

# drivers of nets to route again whose edge is slower than the limit at any pin
proc slow_drivers {touched limit} {
  set drivers {}
  dict for {name net} $touched {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        lappend drivers [$driver getInst]
        break
      }
    }
  }
  return $drivers
}

# On each path that misses setup, the combinational stage with the largest delay. The points
# are read from one search, since the next search frees them.
proc setup_drivers {margin} {
  set drivers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set start [get_full_name [get_property $path_end startpoint]]
    set worst ""
    set worst_delay 0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous eq ""} {
        if {[get_full_name $pin] eq $start} {
          set previous $arrival
        }
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL" && [get_property $pin direction] eq "output"} {
        set inst [$db_pin getInst]
        if {$arrival - $previous > $worst_delay && [stronger_master [[$inst getMaster] getName]] ne ""} {
          set worst $inst
          set worst_delay [expr {$arrival - $previous}]
        }
      }
      set previous $arrival
    }
    if {$worst ne ""} {
      lappend drivers $worst
    }
  }
  return $drivers
}

# The placement estimates of the late change in clean_4 passed an AO21x1 that drives 22 loads,
# which slewed at 350 ps on the global route, past the limit of 320, and failed setup by
# 46.6 ps behind it. Drivers that the global route shows too slow take the next drive strength.
proc resize_drivers {drivers} {
  set resized 0
  set named [dict create]
  foreach inst $drivers {
    dict set named [$inst getName] $inst
  }
  foreach name [lsort [dict keys $named]] {
    set inst [dict get $named $name]
    set master [[$inst getMaster] getName]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      utl::warn FLW 977 "$name: no stronger cell than $master, left"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    utl::info FLW 978 "$name: $master to $stronger"
    incr resized
  }
  return $resized
}

# Slow edges, setup misses and hold misses that the global route shows are mended a round at
# a time, each round with a global route of its own: slow drivers take a stronger cell and
# hold misses get delay buffers. The hold margin covers the spread between these estimates and
# the extraction. repair_design and repair_timing are not used here, since in this parasitics
# mode they stopped with RSZ-0074 on a net that kept its wires and so has no global route. A
# full global route in each round, as tried in late_4, moved detours of untouched nets of the
# change from round to round, and the worst slack went from -28.8 to -73.7 ps in one round.
set buffers 0
set resizes 0
for {set round 1} {$round <= $::env(FLOW_ECO_GLOBAL_ROUNDS)} {incr round} {
  set places [cell_places $block]
  set connections [net_connections $block]
  global_route -start_incremental
  set slow [slow_drivers $touched $::env(FLOW_ECO_GLOBAL_SLEW_LIMIT)]

  # The late change's paths keep their larger uncertainty while their drivers are chosen, since
  # in late_4 they read 67 ps worse once routed than after rounds that had met 10 ps.
  if {[info procs late_setup_uncertainty] ne ""} {
    late_setup_uncertainty $::env(FLOW_LATE_GLOBAL_UNCERTAINTY)
  }
  set late [setup_drivers $::env(FLOW_ECO_GLOBAL_SETUP_MARGIN)]
  if {[info procs late_setup_uncertainty_remove] ne ""} {
    late_setup_uncertainty_remove
  }
  set added [insert_hold_buffers $::env(FLOW_ECO_GLOBAL_HOLD_MARGIN) $::env(FLOW_HOLD_BUFFER) 1 \
    $::env(FLOW_ECO_GLOBAL_SETUP_RESERVE) eco_global_hold_$round]

  # Drivers are resized after every timing query of the round, since a query that follows
  # swapMaster here stops with EST-0104 (inconsistent parasitics state).
  set resized [resize_drivers [concat $slow $late]]
  set round_changed [legalize_changed $block $places]
  set round_touched [touched_nets $block $connections $round_changed]
  destroy_wires $round_touched
  global_route -end_incremental
  global_connect
  if {$added + $resized == 0} {
    break
  }
  incr buffers $added
  incr resizes $resized
  lappend changed {*}$round_changed
  set touched [dict merge $touched $round_touched]
  time_global_route $touched "global route, hold round $round"
}
utl::info FLW 945 "$buffers hold buffers added and $resizes drivers resized on the global route"
utl::info FLW 930 "[llength [lsort -unique $changed]] cells added, resized or moved, [dict size $touched] nets to route again"

# The route runs in a session of its own, from this database, which holds the global route.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_global.odb
