# supply connectivity of the placed design, every cell and macro included
read_db $::env(FLOW_GRID_DB)
set options {}
if {[info exists ::env(FLOW_GRID_FIXED_ONLY)] && $::env(FLOW_GRID_FIXED_ONLY)} {
  set options -floorplanning
}
set failed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
    puts "FAIL grid [$net getName]: $message"
    incr failed
  } else {
    puts "pass grid [$net getName]"
  }
}

# every macro's supply pins on their nets
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL grid [$inst getName]/[[$iterm getMTerm] getName] has no net"
      incr failed
    }
  }
}
if {$failed > 0} {
  exit 1
}
