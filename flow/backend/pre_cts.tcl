# Clock tree set-up: wire estimate and SRAM clock pins

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and M5,
# which have about 20, so the builder is given M5's figures.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own and clock them far
# ahead of the flops. Their clock pins leave the clock net here and join the register
# tree in the post-CTS step.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::sram_clock_pins {
  [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] disconnect
}
utl::info FLW 931 "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
