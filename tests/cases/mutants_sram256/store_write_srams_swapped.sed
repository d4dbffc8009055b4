# Deliberate test input, a mutant of the derivative's code: each SRAM takes the write of the other SRAM's positions
# File: rtl/tf_constant_store.v
s/write_register <= {sram_write\[3\] | sram_write\[2\], sram_write\[1\] | sram_write\[0\]};/write_register <= {sram_write[1] | sram_write[0], sram_write[3] | sram_write[2]};/
