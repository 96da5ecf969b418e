# Wire RC fitted to an extraction of the routed block replaces the platform's values from here
# on. Clock wires run on M5 and M6, whose resistance is far below the platform's default
# estimate.
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off clk here and joined to the register tree's leaves
# after it is built.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set ::flow_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::flow_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 920 "[llength $::flow_sram_clock_pins] SRAM clock pins taken off the tree"
