# ============================================================================
# clock_tree_pre.tcl : wire model and SRAM clock pins before the tree
# ============================================================================

# Clock wires are estimated on M5 (19 ohm/um), where global routing puts
# them, in place of the platform's mixed-layer figure of 51 ohm/um.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers that load their address and data. Their clock
# pins are taken off here and hung on the register tree afterwards.
set ::bank_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set pin [$inst findITerm clk]
  lappend ::bank_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Clock tree: [llength $::bank_clock_pins] SRAM clock pins held off the tree"
