# Deliberate test input, a mutant of the derivative's code: a register read takes the other half of the registered word
# File: rtl/tf_constant_store.v
s/assign read_quarter = write_word\[128\*word_sram\[0\] + /assign read_quarter = write_word[128*!word_sram[0] + /
