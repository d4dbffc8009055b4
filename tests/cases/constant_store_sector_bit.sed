# SRAM 1 address bit 4 stuck at one
s/address_register <= {sram_address\[31:24\], sram_address\[15:8\]};/address_register <= {sram_address[31:24], sram_address[15:8]} | 16'h1000;/
