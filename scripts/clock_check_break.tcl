# A broken copy for the clock check: the register that drives s_rd_ready gets eight buffers
# ahead of its clock pin, about 160 ps late and so beyond the insertion target.
read_db $::env(CLOCK_CHECK_DB)
set block [ord::get_db_block]

# back from the port through buffers and logic to the first flop
set inst "NULL"
set net [[$block findBTerm s_rd_ready] getNet]
for {set depth 0} {$depth < 20 && $inst eq "NULL"} {incr depth} {
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    set inst $driver
  } else {
    set net [[$driver getFirstInput] getNet]
  }
}
if {$inst eq "NULL"} {
  utl::error FLW 940 "no register drives s_rd_ready"
}
set clock_pin [$inst findITerm CLK]
lassign [$inst getLocation] x y
for {set k 0} {$k < 8} {incr k} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "broken_clock_$k"]
  set net [odb::dbNet_create $block "broken_clock_$k"]
  set source [$clock_pin getNet]
  $clock_pin disconnect
  [$buffer getFirstInput] connect $source
  [$buffer getFirstOutput] connect $net
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 941 "[$inst getName] clocked through eight more buffers"
write_db $::env(CLOCK_CHECK_BROKEN)
