# Deliberate test input, a mutant of the derivative's code: SRAM 0 takes the address of position 0 instead of position 1
# File: rtl/tf_constant_store.v
s/address_register <= {sram_address\[31:24\], sram_address\[15:8\]};/address_register <= {sram_address[31:24], sram_address[7:0]};/
