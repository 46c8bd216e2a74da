# ---------------------------------------------------------------------
# cts_pre.tcl: SRAM clock pins off the tree, clock wire values
# ---------------------------------------------------------------------

# The tree builder gives the SRAMs a macro tree of their own, which
# clocks them well ahead of the flops. Their clock pins are taken off
# the net here and put on the register tree in cts_post.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "cts_pre: [expr {[llength $::sram_clocks] / 2}] SRAM clock pins taken off the tree"

# The platform's clock wire is 51 ohm/um. The tree is built and timed
# with M5, on which its upper levels are routed.
set_wire_rc -clock -layer M5
