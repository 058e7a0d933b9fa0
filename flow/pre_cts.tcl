# Before the clock tree

# Take the SRAM clock pins off clk_core, so that the tree builder makes no macro tree.
# clock_balance.tcl hangs each one on the register tree afterwards, early by a set lead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    [$inst findITerm A_CLK] disconnect
  }
}
