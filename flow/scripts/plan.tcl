# macro columns shared by the macro and pin placement
set plan_block [ord::get_db_block]
set plan_units [$plan_block getDbUnitsPerMicron]
set plan_core [$plan_block getCoreArea]
set ::plan(core_x0) [expr {double([$plan_core xMin]) / $plan_units}]
set ::plan(core_y0) [expr {double([$plan_core yMin]) / $plan_units}]
set ::plan(core_x1) [expr {double([$plan_core xMax]) / $plan_units}]
set ::plan(core_y1) [expr {double([$plan_core yMax]) / $plan_units}]
set ::plan(middle) [expr {($::plan(core_x0) + $::plan(core_x1)) / 2.0}]
set ::plan(tenth) [expr {($::plan(core_x1) - $::plan(core_x0)) / 10.0}]

foreach {key master} {
  share fakeregfile_64x64
  state fakeregfile_32x46
  records fakeram_256x64
  region fakeram7_64x256_wide
  key fakeram_256x128_wide
} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    utl::error FLW 900 "macro master $master is not loaded"
  }
  set ::plan($key,master) $master
  set ::plan($key,width) [expr {double([$found getWidth]) / $plan_units}]
  set ::plan($key,height) [expr {double([$found getHeight]) / $plan_units}]
}

# shares in the middle of each tenth
set ::plan(share,x) {}
for {set device 0} {$device < 10} {incr device} {
  lappend ::plan(share,x) [expr {$::plan(core_x0) + ($device + 0.5) * $::plan(tenth) - $::plan(share,width) / 2.0}]
}

# correction records between shares 0 and 1
set gap_x0 [expr {[lindex $::plan(share,x) 0] + $::plan(share,width)}]
set gap_x1 [lindex $::plan(share,x) 1]
set ::plan(records,x) [expr {($gap_x0 + $gap_x1 - $::plan(records,width)) / 2.0}]

# trial state between shares 6 and 7, three equal channels
set gap_x0 [expr {[lindex $::plan(share,x) 6] + $::plan(share,width)}]
set gap_x1 [lindex $::plan(share,x) 7]
set channel [expr {($gap_x1 - $gap_x0 - 2 * $::plan(state,width)) / 3.0}]
set ::plan(state,x) [list [expr {$gap_x0 + $channel}] [expr {$gap_x0 + 2 * $channel + $::plan(state,width)}]]
set ::plan(state,y) [expr {$::plan(core_y0) + $::plan(share,height) - $::plan(state,height)}]

# Region table east of the records' column, since the two are too tall to share a column. The
# records' pins face east and the table's face south, so the table stands clear of the corner where
# both pin rows would otherwise meet.
set ::plan(region,x) [expr {$::plan(records,x) + $::plan(records,width) + $::env(FLOW_REGION_GAP)}]

# key maps over the middle, apart by the clock's entry
set ::plan(key,x) [list \
  [expr {$::plan(middle) - $::env(FLOW_CLOCK_GAP) / 2.0 - $::plan(key,width)}] \
  [expr {$::plan(middle) + $::env(FLOW_CLOCK_GAP) / 2.0}]]

# south macro footprints, for the pins
set ::plan(south) {}
foreach x $::plan(share,x) {
  lappend ::plan(south) [list $x [expr {$x + $::plan(share,width)}]]
}
lappend ::plan(south) [list $::plan(records,x) [expr {$::plan(records,x) + $::plan(records,width)}]]
foreach x $::plan(state,x) {
  lappend ::plan(south) [list $x [expr {$x + $::plan(state,width)}]]
}
