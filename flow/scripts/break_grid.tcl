# broken supply copy of the placed design, for the supply check's negative test
read_db $::env(FLOW_BROKEN_INPUT)
set block [ord::get_db_block]

# one share's VDD pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set pin [$inst findITerm VDD]
    puts "disconnect [$inst getName]/VDD"
    $pin disconnect
    break
  }
}

# VSS vias from M6 to M7 removed, which leaves the grid below apart from the block's pins
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed VSS vias from M6 to M7"
write_db $::env(FLOW_BROKEN_OUTPUT)
