# clock wires are estimated on M5, since the platform's clock value is about
# three times as resistive as the upper layers that the tree is routed on
set_wire_rc -clock -layer M5

# the tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here and are
# put on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
  puts "clock: [$inst getName]/clk taken off the clock net"
}
