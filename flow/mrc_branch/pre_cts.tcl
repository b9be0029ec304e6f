# Before the clock tree

# Take the SRAM clock pins off their gated clocks
# Left on, the tree builder balances the SRAMs on a macro tree of their own,
# apart from the registers that launch into them and capture from them.
# post_cts.tcl gives each pin a buffer beside a leaf of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off their clock nets"
