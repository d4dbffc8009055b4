# Reference netlist for the equivalence check

# Read the patched RTL's netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_verilog $::env(GOLDEN_IN)
link_design $::env(DESIGN_NAME)

# Remove the scan outputs
# Synthesis ties them low, the layout drives them from the chains, so neither side compares them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(GOLDEN_OUT)
puts "golden_netlist: $::env(GOLDEN_OUT)"
