# Every DFFHQN becomes its scan twin SDFH. The masters differ in pins, so each flop is made
# again under its own name; scan_replace crashes on this kit.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 920 "scan_en drives nothing"
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    lappend flops [list $inst $drive $flavor]
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry inst drive flavor
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched by location, each scan input hangs on its own output. That
  # keeps the placer free of a tie net that would pull every flop together.
  if {[dict get $nets QN] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 922 "$left flops have no scan twin"
}
puts "scan: $swapped flops replaced by scan flops"
