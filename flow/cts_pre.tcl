# ----------------------------------------------------------------------------
# cts_pre.tcl : SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers. Their clock pins are taken off the net here and joined to register
# leaves once the tree stands.

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
