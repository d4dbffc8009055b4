# Deliberate test input for make sram256-mutants-fault: SRAM 1's write leaves out position 2, which no run can see, because a register item's write sets both positions of its SRAM
# File: rtl/tf_constant_store.v
s/write_register <= {sram_write\[3\] | sram_write\[2\], /write_register <= {sram_write[3], /
