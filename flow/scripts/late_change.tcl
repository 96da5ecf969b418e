# The late change on the signed-off block: the functional patch that eco_patch.py wrote, the
# new registers on leaves of the ungated tree and in the scan chains, and a first place for
# every new cell. Sourced by eco.tcl after the incremental global route has started, so that
# every net that this step creates or edits is routed again.
source $::env(FLOW_SCRIPTS)/scan_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

remove_fillers

# Names in the database carry escaped brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 950 "late change: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [escaped $pin]]
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "late change: no pin $pin on [$inst getName]"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 952 "late change: no net $name"
  }
  return $net
}

proc is_buffer {inst} {
  return [string match {BUF*} [[$inst getMaster] getName]]
}

set ::late_new_cells {}
set ::late_new_registers {}
set ::late_clocks [dict create]
set ::late_touched {}
set ::late_removed {}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] [escaped $name]
}

# Plain registers become scan registers here, as scan_replace.tcl made the others.
proc eco_cell {name type} {
  if {[string match DFFHQN* $type]} {
    set type SDFHx1_ASAP7_75t_L
  }
  set master [[ord::get_db] findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 953 "late change: no master $type"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
  lappend ::late_new_cells $inst
  if {$type eq "SDFHx1_ASAP7_75t_L"} {
    lappend ::late_new_registers $inst
  }
}

# the net that a patch line names: an existing or new net, a tie, a pin's net, or a clock
proc patch_net {owner kind value} {
  switch $kind {
    net - new {
      return [find_net $value]
    }
    const {
      set tie [expr {$value eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set pin [expr {$value eq "1" ? "H" : "L"}]
      set count [llength $::late_new_cells]
      set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $tie] "late_tie_$count"]
      set net [odb::dbNet_create [ord::get_db_block] "late_tie_net_$count"]
      [$inst findITerm $pin] connect $net
      lappend ::late_new_cells $inst
      return $net
    }
    pin {
      lassign $value inst_name pin
      set iterm [find_iterm [find_inst $inst_name] $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "late_[llength $::late_new_cells]_[escaped $pin]"]
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 954 "late change: unknown net kind $kind"
}

proc eco_connect {cell pin kind value} {
  set inst [find_inst $cell]
  if {$kind eq "clock"} {
    if {$value ne "clk"} {
      utl::error FLW 955 "late change: $cell is clocked by $value, and only the ungated tree takes new registers"
    }
    dict set ::late_clocks [$inst getName] $value
    return
  }
  [find_iterm $inst $pin] connect [patch_net $cell $kind $value]
}

# A sink keeps the delay buffers that hold repair put in front of it: the new value enters at
# the first buffer of the chain that serves this sink alone.
proc chain_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $iterm
    }
    set loads 0
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $iterm
    }
    set iterm [[$driver getInst] getFirstInput]
  }
}

proc move_sink {iterm net} {
  set head [chain_head $iterm]
  set old [$head getNet]
  if {$old eq $net} {
    return
  }
  $head disconnect
  $head connect $net
  lappend ::late_dirty [$net getName]
  if {$old ne "NULL"} {
    lappend ::late_touched [$old getName]
  }
}

proc eco_sink {inst_name pin kind value} {
  move_sink [find_iterm [find_inst $inst_name] $pin] [patch_net $inst_name $kind $value]
}

proc eco_port {port kind value} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [patch_net $port $kind $value]
  set old [$bterm getNet]
  set driver [$old getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$old getITerms]] == 1} {
    move_sink [[$driver getInst] getFirstInput] $net
  } else {
    $bterm disconnect
    $bterm connect $net
    lappend ::late_dirty [$net getName]
    lappend ::late_touched [$old getName]
  }
}

# the functional patch
source $::env(RESULTS_DIR)/late_change_patch.tcl
utl::info FLW 956 "late change: [llength $::late_new_cells] cells added, [llength $::late_new_registers] of them registers"

# New cells join the module that their name's path gives, and the device marks get a module
# of their own inside the trial unit. Left in the top module, a cell named two levels down is
# not found by read_spef, so its nets kept no parasitics in any later session. That is how
# clean_5's change read +10.9 ps in the flow and -152.3 ps at sign-off.
proc path_module {block path} {
  set module [$block getTopModule]
  foreach part $path {
    set child [$module findModInst $part]
    if {$child eq "NULL"} {
      set scope [lindex [split [$module getName] \$] end]
      set master [odb::dbModule_create $block "[string map {u_ {}} $part]\$$scope.$part"]
      set child [odb::dbModInst_create $module $master $part]
      utl::info FLW 976 "late change: module [$child getHierarchicalName] added"
    }
    set module [$child getMaster]
  }
  return $module
}

set moved_cells 0
foreach inst $::late_new_cells {
  set path [lrange [regexp -all -inline {(?:[^/\\]|\\.)+} [$inst getName]] 0 end-1]
  if {[llength $path] > 0} {
    [path_module $block $path] addInst $inst
    incr moved_cells
  }
}
utl::info FLW 975 "late change: $moved_cells new cells placed in their modules"

# Cells whose outputs no longer reach a load are removed, up their inputs, registers, macros
# and the clock tree aside. The work list holds names, since a net may be destroyed while
# still listed.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

set work [lsort -unique $::late_touched]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match {*DFF*} $master] || [string match {SDF*} $master] || [string match {ICG*} $master] ||
      [string match {fake*} $master] || [$net getSigType] eq "CLOCK" || ![unloaded $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend ::late_removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend work {*}$inputs
}
utl::info FLW 957 "late change: [llength $::late_removed] cells without loads removed"

# first places: each new cell at the mean of the placed cells it connects to, repeated so
# that chains of new cells settle between their placed ends
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set places [dict create]
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $::late_new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places $neighbour]} {
          lassign [dict get $places $neighbour] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [cell_centre $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set places $next
}
# A cell that reaches only ties and wide nets starts at the mean of the others.
set sum_x 0.0
set sum_y 0.0
dict for {inst place} $places {
  set sum_x [expr {$sum_x + [lindex $place 0]}]
  set sum_y [expr {$sum_y + [lindex $place 1]}]
}
if {[dict size $places] == 0} {
  utl::error FLW 958 "late change: no new cell connects to a placed cell"
}
set core [$block getCoreArea]
set middle [list [expr {$sum_x / [dict size $places]}] [expr {$sum_y / [dict size $places]}]]
set new_set [dict create]
foreach inst $::late_new_cells {
  if {![dict exists $places $inst]} {
    dict set places $inst $middle
  }
  dict set new_set $inst 1
  lassign [dict get $places $inst] x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalization alone packed the new cells into the free sites nearest these places, by the
# trial-state files' pins, and the route of late_1 did not converge there. The global placer
# now places the new cells alone, every other cell locked, at a target density below the
# flow's, which halves their wire against the means and spreads them.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -density $::env(FLOW_LATE_DENSITY) -skip_io
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# New registers hang on new leaf buffers of the ungated tree, sixteen or fewer a leaf, and the
# new leaves on new branch buffers, eight or fewer a branch, each group within a span set in the
# configuration. Each branch is fed from the net above the parent of the nearest ungated leaf,
# so that new registers sit as deep in the tree as the old. Fed from that parent itself,
# route_3's change put 27 new leaves on one net of 36 pins, which the global route made 285 um
# long, and hold failed by 48 ps behind it. Leaves behind a clock gate are left alone, since no
# new register is gated.
proc ungated {inst} {
  set net [[$inst getFirstInput] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set above [$driver getInst]
    if {![is_buffer $above] && ![string match {INV*} [[$above getMaster] getName]]} {
      return 0
    }
    set net [[$above getFirstInput] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match {clkbuf_leaf_*} [$inst getName]] && [ungated $inst]} {
    lappend leaves $inst
  }
}
utl::info FLW 959 "late change: [llength $leaves] leaves of the ungated tree"

# Groups are halved at the median of their longer side until each has at most limit members
# within span um. Without the span, route_3's change put nine registers 156 um apart on one
# new leaf, whose clock came 150 ps after the others' and failed setup by 77 ps.
proc split_groups {members limit span} {
  set xs [lmap m $members {lindex $m 1}]
  set ys [lmap m $members {lindex $m 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] == 1 || ([llength $members] <= $limit && max($width, $height) <= $span * 1000)} {
    return [list $members]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $half end] $limit $span]]
}

proc group_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap m $group {lindex $m 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap m $group {lindex $m 2}]] / [llength $group]}]
  return [list $x $y]
}

proc nearest_leaf {leaves x y} {
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [cell_centre $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  return $nearest
}

proc late_clock_buffer {block master name x y input loads} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$buffer getFirstInput] connect $input
  lappend ::late_dirty [$input getName]
  [$buffer getFirstOutput] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend ::late_new_cells $buffer
  foreach load $loads {
    $load connect $net
  }
  return $buffer
}

# The set marks launch the new logic's longest paths, about 26 stages through the patch to
# pending_candidate, whose leaf is no deeper than theirs. In late_4 those paths read -38 ps on
# the change's global route after its repair, where patch nets cross a line-buffer share, so
# the set marks hang on leaves of their own one level higher, on the net that feeds a branch.
set clock_members {}
set early_members {}
foreach inst $::late_new_registers {
  if {![dict exists $::late_clocks [$inst getName]]} {
    utl::error FLW 960 "late change: [$inst getName] has no clock"
  }
  lassign [cell_centre $inst] x y
  set early 0
  foreach pattern $::env(FLOW_LATE_EARLY_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      set early 1
    }
  }
  if {$early} {
    lappend early_members [list $inst $x $y]
  } else {
    lappend clock_members [list $inst $x $y]
  }
}
set leaf_master [[lindex $leaves 0] getMaster]

# new leaves, each placed at the middle of its registers and for now fed by nothing
set spare_net [odb::dbNet_create $block clknet_late_unfed]
set late_leaves {}
set count 0
foreach group [split_groups $clock_members 16 $::env(FLOW_LATE_LEAF_SPAN)] {
  lassign [group_centre $group] x y
  set loads [lmap member $group {[lindex $member 0] findITerm CLK}]
  set buffer [late_clock_buffer $block $leaf_master "clkbuf_late_$count" $x $y $spare_net $loads]
  lappend late_leaves [list $buffer $x $y]
  incr count
}

# branches, each at the level of the parent of the nearest old leaf
# A branch does not load the net above that parent, which its driver shares with old branches.
# In clean_9 and in trials on clean_10's database three branches on clknet_3_4_1_clk_regs
# took its load from 36 to 56 fF once rerouted, and old registers under it launched 25 to
# 35 ps later. The branches of such a net hang instead on a feed buffer of their own, placed
# beside the net's driver and fed from the driver's input, which adds one input pin to an old
# net and keeps the depth of the tree.
set branches 0
set feeds [dict create]
foreach group [split_groups $late_leaves 8 $::env(FLOW_LATE_BRANCH_SPAN)] {
  lassign [group_centre $group] x y
  set feed [[[nearest_leaf $leaves $x $y] getFirstInput] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL" && [is_buffer [$parent getInst]]} {
    set master [[$parent getInst] getMaster]
    set feed [[[$parent getInst] getFirstInput] getNet]
  } else {
    set master $leaf_master
  }
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    if {![dict exists $feeds [$feed getName]]} {
      set old [$driver getInst]
      lassign [$old getLocation] feed_x feed_y
      set name "clkbuf_late_feed_[dict size $feeds]"
      late_clock_buffer $block [$old getMaster] $name $feed_x $feed_y [[$old getFirstInput] getNet] {}
      dict set feeds [$feed getName] [[[$block findInst $name] getFirstOutput] getNet]
      utl::info FLW 969 "late change: $name beside [$old getName]"
    }
    set feed [dict get $feeds [$feed getName]]
  }
  set loads [lmap member $group {[lindex $member 0] getFirstInput}]
  late_clock_buffer $block $master "clkbuf_late_branch_$branches" $x $y $feed $loads
  incr branches
}
# early leaves, each on the net FLOW_LATE_EARLY_LEVELS buffers above the nearest old leaf
set early_leaves 0
if {[llength $early_members] > 0} {
  foreach group [split_groups $early_members 16 $::env(FLOW_LATE_LEAF_SPAN)] {
    lassign [group_centre $group] x y
    set feed [[[nearest_leaf $leaves $x $y] getFirstInput] getNet]
    for {set level 0} {$level < $::env(FLOW_LATE_EARLY_LEVELS)} {incr level} {
      set parent [$feed getFirstOutput]
      if {$parent eq "NULL" || ![is_buffer [$parent getInst]]} {
        break
      }
      set feed [[[$parent getInst] getFirstInput] getNet]
    }
    utl::info FLW 966 "late change: early leaf clkbuf_late_$count on [$feed getName]"
    set loads [lmap member $group {[lindex $member 0] findITerm CLK}]
    late_clock_buffer $block $leaf_master "clkbuf_late_$count" $x $y $feed $loads
    incr count
    incr early_leaves
  }
}

odb::dbNet_destroy $spare_net
set ::late_dirty [lsearch -all -inline -not -exact $::late_dirty clknet_late_unfed]
utl::info FLW 964 "late change: $branches new branches"
utl::info FLW 961 "late change: $count new leaves, $early_leaves of them early for [llength $early_members] registers"

# Scan: the new registers join the chains where each passes nearest, as many to each chain
# as keeps all chains within one register of each other.
set chains {}
set total 0
for {set chain 0} {$chain < $::env(FLOW_SCAN_CHAINS)} {incr chain} {
  set members [scan_chain_members $block $chain]
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + [lindex [cell_centre $inst] 1]}]
  }
  lappend chains [list $chain [expr {$sum / [llength $members]}] $members]
  incr total [llength $members]
}
incr total [llength $::late_new_registers]
set chain_count [llength $chains]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains [lsort -real -index 1 $chains]
set scan_members [lsort -real -index 2 [concat $clock_members $early_members]]

# Each new register takes the scan enable of the nearest old register whose net has room, a
# few new loads a net. On the enable net of the register that its chain follows, as up to
# clean_9, each such net took 34 or 35 new loads, which slewed at up to 367 ps on the
# extraction after the route.
set enable_sources {}
foreach entry $chains {
  foreach inst [lindex $entry 2] {
    lassign [cell_centre $inst] x y
    set net [[$inst findITerm SE] getNet]
    lappend enable_sources [list $x $y $net [$net getName]]
  }
}
set enable_loads [dict create]
proc nearest_enable {sources loads x y limit} {
  set nearest ""
  set best 1e30
  foreach source $sources {
    lassign $source sx sy net name
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best && (![dict exists $loads $name] || [dict get $loads $name] < $limit)} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}
set taken 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set position 0
foreach entry $chains {
  lassign $entry chain mean members
  set target [expr {$base + ($position < $extra ? 1 : 0)}]
  incr position
  set size [expr {$target - [llength $members]}]
  if {$size < 0} {
    utl::error FLW 962 "late change: chain $chain is already longer than $target"
  }
  set group [lsort -real -index 1 [lrange $scan_members $taken [expr {$taken + $size - 1}]]]
  incr taken $size
  if {$size > 0} {
    lassign [lindex $group 0] first_inst first_x first_y
    set after ""
    set best 1e30
    foreach inst [lrange $members 0 end-1] {
      lassign [cell_centre $inst] x y
      set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
      if {$distance < $best} {
        set best $distance
        set after $inst
      }
    }
    set next_input [next_scan_input [[$after findITerm QN] getNet]]
    set previous [$next_input getNet]
    foreach member $group {
      lassign $member inst x y
      set scan_enable [nearest_enable $enable_sources $enable_loads $x $y $::env(FLOW_LATE_ENABLE_LOADS)]
      dict incr enable_loads [$scan_enable getName]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend ::late_dirty [$scan_enable getName]
    }
    lappend ::late_dirty [[$next_input getNet] getName]
    $next_input disconnect
    $next_input connect $previous
    set index [lsearch -exact $members $after]
    set members [linsert $members [expr {$index + 1}] {*}[lmap m $group {lindex $m 0}]]
  }
  puts $report [format "chain %d length %d first %s last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  utl::info FLW 963 "late change: chain $chain takes $size new registers, [llength $members] in all"
}
close $report

# every net of a new cell, and every net that lost a pin, is routed again
foreach inst $::late_new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ::late_dirty [[$iterm getNet] getName]
    }
  }
}
lappend ::late_dirty {*}$::late_touched

# Padding on each new cell keeps its neighbours' pins reachable when the legalizer places it.
foreach inst $::late_new_cells {
  dpl::set_padding_inst $inst $::env(FLOW_LATE_PADDING) $::env(FLOW_LATE_PADDING)
}

# the record of what the change added and removed
set listing [open $::env(REPORTS_DIR)/late_change_cells.txt w]
foreach inst $::late_new_cells {
  puts $listing "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $::late_removed {
  puts $listing "removed [lindex $entry 0] [lindex $entry 1]"
}
close $listing
global_connect

# The new logic has no routed wire to compare with. On route_3 its paths read up to 50 ps worse
# on the change's global route than on the placement estimates that its repair reads, so the
# registers that it feeds get more setup uncertainty while it is repaired, and only then.
proc late_registers_fed {} {
  set queue $::late_new_cells
  set seen [dict create]
  set registers [dict create]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set next [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          dict set registers [$next getName] $next
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [dict values $registers]
}

proc late_setup_uncertainty {uncertainty} {
  set ::late_uncertain_pins {}
  foreach inst [late_registers_fed] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock]} {
        lappend ::late_uncertain_pins $pin
      }
    }
  }
  set_clock_uncertainty -setup $uncertainty $::late_uncertain_pins
  utl::info FLW 965 "late change: [llength $::late_uncertain_pins] register clock pins fed by new logic at $uncertainty ps of setup uncertainty"
}

# read_sdc adds to the constraints and clears none, so the pins' uncertainty is removed here
proc late_setup_uncertainty_remove {} {
  unset_clock_uncertainty -setup $::late_uncertain_pins
}
