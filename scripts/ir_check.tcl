set project_root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# A check that cannot go on still ends on its count, so that the log says why it failed.
proc give_up {message} {
  global failures
  fail $message
  puts "ir check: $failures failed"
  exit 1
}

proc input_file {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  } elseif {$default ne ""} {
    set path $default
  } else {
    give_up "$variable is not set"
  }
  if {![file readable $path]} {
    give_up "$variable: cannot read $path"
  }
  return $path
}

set db_file [input_file IR_CHECK_DB ""]
set spef_file [input_file IR_CHECK_SPEF ""]
set feed_file [input_file IR_CHECK_FEED $project_root/signoff/coloane_scrb.feed.toml]
set sdc_file [input_file IR_CHECK_SDC $project_root/constraints/func.sdc]
set activity_file [input_file IR_CHECK_ACTIVITY ""]
if {![info exists ::env(IR_CHECK_ACTIVITY_SCOPE)] || $::env(IR_CHECK_ACTIVITY_SCOPE) eq ""} {
  give_up "IR_CHECK_ACTIVITY_SCOPE is not set"
}
set activity_scope $::env(IR_CHECK_ACTIVITY_SCOPE)
set out_dir [expr {[info exists ::env(IR_CHECK_OUT)] ? $::env(IR_CHECK_OUT) : "$project_root/build/ir"}]
file mkdir $out_dir

# typical corner libraries
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set views_dir [expr {[info exists ::env(FLOW_VIEWS)] ? $::env(FLOW_VIEWS) : "$project_root/build/macros"}]
set lib_files {}
foreach vt {L SL} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
  lappend lib_files $lib_dir/$macro.lib
}
foreach macro {fakeram_256x128_wide fakeram7_64x256_wide} {
  lappend lib_files $views_dir/$macro.lib
}

# supply voltage, the one nom_voltage of all views
source $flow_home/platforms/asap7/liberty_suppressions.tcl
set voltages {}
foreach lib_file $lib_files {
  if {![file readable $lib_file]} {
    give_up "cannot read Liberty $lib_file"
  }
  set stream [open $lib_file r]
  if {[file extension $lib_file] eq ".gz"} {
    zlib push gunzip $stream
  }
  set voltage ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $line -> voltage]} {
      break
    }
  }
  close $stream
  if {$voltage eq "" || ![string is double -strict $voltage]} {
    give_up "no nom_voltage in $lib_file"
  }
  dict lappend voltages [format %.4f $voltage] [file tail $lib_file]
  read_liberty $lib_file
}
if {[dict size $voltages] != 1} {
  give_up "the views disagree on nom_voltage: $voltages"
}
set supply [lindex [dict keys $voltages] 0]
puts [format "supply %.3f V, nom_voltage of %d Liberty views" $supply [llength $lib_files]]

# design
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# functional mode after the tree, scan_en held low
if {[info exists ::env(FLOW_LEAVE_SCAN_FREE)]} {
  unset ::env(FLOW_LEAVE_SCAN_FREE)
}
set ::clock_tree_built 1
read_sdc $sdc_file

# workload activity of the final netlist
set start [clock seconds]
if {[catch {tee -variable vcd_report [list read_vcd -scope $activity_scope $activity_file]} message]} {
  give_up "activity: read_vcd stopped: $message"
}
puts [format "activity: %s read in %d s" $activity_file [expr {[clock seconds] - $start}]]

# The reader warns when the clock in the dump runs at another period than the SDC's, and
# a run at another period would scale every data pin's power.
if {[regexp -line {vcd period \S+ differs from SDC clock period[^\n]*} $vcd_report warning]} {
  fail "activity: clock $warning"
}
tee -variable annotation_report {report_activity_annotation}
set annotated 0
set unannotated ""
foreach line [split [string trim $annotation_report] \n] {
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    give_up "activity: annotation report line not understood: $line"
  }
  if {$origin eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if {$unannotated eq "" || $annotated + $unannotated == 0} {
  give_up "activity: no pin count in the annotation report"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
set coverage_limit 90.0
puts [format "activity: %d of %d pins annotated, %.1f%%, scope %s" \
  $annotated [expr {$annotated + $unannotated}] $coverage $activity_scope]
if {$coverage < $coverage_limit} {
  give_up [format "activity: %.1f%% of the pins annotated, the check needs %.0f%%" $coverage $coverage_limit]
}

# parasitics
read_spef $spef_file

# power at the workload activity
tee -variable power_report {report_power -digits 4}
set power [dict create]
foreach group {Macro Total} {
  if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power_report -> internal switching leakage total]
      && [string is double -strict $total]} {
    dict set power $group [list $internal $switching $leakage $total]
  }
}
if {[dict size $power] != 2} {
  fail "no macro and total rows in report_power"
} else {
  lassign [dict get $power Total] internal switching leakage total
  lassign [dict get $power Macro] macro_internal macro_switching macro_leakage macro_total
  puts [format "power standard cells %.2f mW: internal %.2f, switching %.2f, leakage %.3f, typical corner, workload activity" \
    [expr {($total - $macro_total) * 1e3}] [expr {($internal - $macro_internal) * 1e3}] \
    [expr {($switching - $macro_switching) * 1e3}] [expr {($leakage - $macro_leakage) * 1e3}]]
  puts [format "power macros %.2f mW by their Liberty views, replaced below by the required SRAM power" \
    [expr {$macro_total * 1e3}]]
}

# SRAM power from Coloane-SCRB integration notes, Power
set sram_power [dict create fakeram_256x128_wide 2.4e-3 fakeregfile_64x64 1.2e-3 \
  fakeregfile_32x46 1.5e-3 fakeram_256x64 1.5e-3 fakeram7_64x256_wide 1.5e-3]
set sram_count 0
set sram_total 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_power $master]} {
    fail "macro [$inst getName] of master $master has no SRAM power"
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
  incr sram_count
  set sram_total [expr {$sram_total + [dict get $sram_power $master]}]
}
puts [format "SRAMs %d, %.1f mW" $sram_count [expr {$sram_total * 1e3}]]
if {$sram_count != 16} {
  fail "$sram_count SRAMs, the block has 16"
}

# feed points, sources.VDD and sources.VSS of the feed file
set feed [dict create]
set list_name ""
set line_number 0
set stream [open $feed_file r]
while {[gets $stream line] >= 0} {
  incr line_number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {$list_name eq ""} {
    if {[regexp {^\[\w+\]$} $text]} {
      continue
    }
    if {[regexp {^sources\.(\w+)\s*=\s*\[$} $text -> list_name]} {
      if {[dict exists $feed $list_name]} {
        fail "feed file line $line_number: sources.$list_name given twice"
      }
      dict set feed $list_name {}
      continue
    }
  } else {
    if {$text eq "\]"} {
      set list_name ""
      continue
    }
    if {[regexp {^\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]\s*,?$} $text -> layer x y]
        && [string is double -strict $x] && [string is double -strict $y]} {
      dict lappend feed $list_name [list $layer $x $y]
      continue
    }
  }
  fail "feed file line $line_number not understood: $text"
}
close $stream
if {$list_name ne ""} {
  fail "feed file: sources.$list_name is not closed"
}

# Each point is checked against its net's M7 straps and an empty list never reaches PSM, since
# the tool moves a source that misses the grid to the nearest node unannounced and crashes on an
# empty source file. Its source file takes one x,y,size,voltage line a source, in um and V.
set nets {VDD VSS}
set feed_lines [dict create]
set net_voltage [dict create VDD $supply VSS 0.0]
foreach net_name $nets {
  set points [expr {[dict exists $feed $net_name] ? [dict get $feed $net_name] : {}}]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set lines {}
  foreach point $points {
    lassign $point layer x y
    if {$layer ne "M7"} {
      fail "feed point of $net_name at ($x, $y) on $layer, the block's top supply layer is M7"
      continue
    }
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    # sources as wide as their strap
    set size ""
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set size [expr {double(min($x1 - $x0, $y1 - $y0)) / $units}]
        break
      }
    }
    if {$size eq ""} {
      fail "feed point of $net_name at ($x, $y) is on no M7 strap of $net_name"
      continue
    }
    lappend lines [format "%.4f,%.4f,%.4f,%.4f" $x $y $size [dict get $net_voltage $net_name]]
  }
  puts "feed points $net_name: [llength $points] read, [llength $lines] on its M7 straps"
  dict set feed_lines $net_name $lines
}

# static drop per rail, limit from Coloane-SCRB integration notes, Power
set limit_percent 2.0
set bin_width 20.0
set bin_height 10.0
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $units / $bin_width))}]
set rows [expr {int(ceil(double([$die yMax]) / $units / $bin_height))}]
foreach net_name $nets {
  set lines [dict get $feed_lines $net_name]
  if {[llength $lines] == 0} {
    fail "ir $net_name: no feed point"
    continue
  }
  set source_file $out_dir/$net_name.vsrc
  set stream [open $source_file w]
  puts $stream [join $lines \n]
  close $stream

  set voltage_file $out_dir/$net_name.voltage.csv
  file delete $voltage_file
  set_pdnsim_net_voltage -net $net_name -voltage [dict get $net_voltage $net_name]
  set start [clock seconds]
  if {[catch {tee -variable ir_report [list analyze_power_grid -net $net_name -vsrc $source_file \
        -voltage_file $voltage_file]} message]} {
    fail "ir $net_name: analyze_power_grid stopped: $message"
    continue
  }
  if {![regexp {Reading location of sources from: ([^\n]+)\.\n} $ir_report -> read_file]
      || $read_file ne $source_file} {
    fail "ir $net_name: the tool did not read the feed points"
    continue
  }
  if {![regexp -line {^Total power\s*:\s*(\S+) W} $ir_report -> drawn] || ![string is double -strict $drawn]} {
    fail "ir $net_name: no total power in the tool's report"
    continue
  }
  puts [format "ir %s: solved in %d s, %.1f mW drawn with the SRAMs at their required power" \
    $net_name [expr {[clock seconds] - $start}] [expr {$drawn * 1e3}]]
  if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $ir_report -> drop]
      || ![string is double -strict $drop] || $drop < 0} {
    fail "ir $net_name: no worst drop in the tool's report"
    continue
  }

  # worst terminal in the voltage file, and the worst drop of each bin
  set worst_terminal ""
  set worst_drop -1.0
  set bins [dict create]
  if {[file readable $voltage_file]} {
    set stream [open $voltage_file r]
    gets $stream
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      lassign $fields instance terminal layer x y voltage
      if {[llength $fields] != 6 || ![string is double -strict $voltage]
          || ![string is double -strict $x] || ![string is double -strict $y]} {
        fail "ir $net_name: voltage file line not understood: $line"
        set worst_terminal ""
        break
      }
      set terminal_drop [expr {abs([dict get $net_voltage $net_name] - $voltage)}]
      if {$terminal_drop > $worst_drop} {
        set worst_drop $terminal_drop
        set worst_terminal $fields
      }
      set bin [list [expr {int($x / $bin_width)}] [expr {int($y / $bin_height)}]]
      if {![dict exists $bins $bin] || [dict get $bins $bin] < $terminal_drop} {
        dict set bins $bin $terminal_drop
      }
    }
    close $stream
  }
  if {$worst_terminal eq ""} {
    fail "ir $net_name: no worst terminal in $voltage_file"
    continue
  }
  lassign $worst_terminal instance terminal layer x y
  puts [format "ir %s: worst terminal %s/%s on %s at (%s, %s) um, %.1f mV" \
    $net_name $instance $terminal $layer $x $y [expr {$worst_drop * 1e3}]]

  # drop map, worst drop in mV of each bin, north at the top
  set map_file $out_dir/$net_name.map.txt
  set stream [open $map_file w]
  set header [format "%9s" "y \\ x um"]
  for {set column 0} {$column < $columns} {incr column} {
    append header [format " %5d" [expr {$column * int($bin_width)}]]
  }
  puts $stream $header
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set text [format "%9d" [expr {$row * int($bin_height)}]]
    for {set column 0} {$column < $columns} {incr column} {
      set bin [list $column $row]
      if {[dict exists $bins $bin]} {
        append text [format " %5.1f" [expr {[dict get $bins $bin] * 1e3}]]
      } else {
        append text [string repeat " " 6]
      }
    }
    puts $stream $text
  }
  close $stream
  puts [format "ir %s: drop map by %g x %g um bins in %s" $net_name $bin_width $bin_height $map_file]

  # The report rounds the drop to three digits and the voltage file gives six, so the larger counts.
  set drop [expr {max($drop, $worst_drop)}]

  set percent [expr {100.0 * $drop / $supply}]
  if {$percent > $limit_percent} {
    fail [format "ir %s: worst drop over the limit" $net_name]
  }
  puts [format "ir %s: worst drop %.1f mV, %.2f%% of %.2f V, limit %.1f%%" \
    $net_name [expr {$drop * 1e3}] $percent $supply $limit_percent]
}

puts "ir check: $failures failed"
if {$failures > 0} {
  exit 1
}
