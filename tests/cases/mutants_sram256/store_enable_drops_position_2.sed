# Deliberate test input, a mutant of the derivative's code: SRAM 1's enable leaves out position 2
# File: rtl/tf_constant_store.v
s/enable_register <= {sram_enable\[3\] | sram_enable\[2\], /enable_register <= {sram_enable[3], /
