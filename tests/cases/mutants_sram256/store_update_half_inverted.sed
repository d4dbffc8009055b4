# Deliberate test input, a mutant of the derivative's code: a constant write replaces the quarter in the other half of the word
# File: rtl/tf_constant_store.v
s/if (word_replace \&\& word_sram\[0\] == half\[0\] \&\& /if (word_replace \&\& word_sram[0] != half[0] \&\& /
