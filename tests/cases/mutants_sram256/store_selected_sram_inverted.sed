# Deliberate test input, a mutant of the derivative's code: the read-modify-write and the read reply take the other SRAM's word
# File: rtl/tf_constant_store.v
s/wire \[255:0\] selected_word = read_word\[256\*word_sram\[1\] +: 256\];/wire [255:0] selected_word = read_word[256*!word_sram[1] +: 256];/
