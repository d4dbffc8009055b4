# Netlist of a layout stage for the equivalence check

# Write the stage's netlist without physical cells and without the scan outputs, which the RTL ties
# low and the layout drives from the chains.
read_db $::env(LAYOUT_DB)
foreach name {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL"} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
puts "eqcheck_netlist: $::env(EQ_NETLIST)"
