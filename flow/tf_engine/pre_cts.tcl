# Before the clock tree

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops;
# they are hung on the flops' tree once it is built. The memory derivative's build sets TF_MEMORY, and
# its engine holds 256 x 256 SRAMs.
set sram_master fakeram_256x128
if {[info exists ::env(TF_MEMORY)]} {
    set sram_master fakeram7_256x256
}
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins set aside"

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
