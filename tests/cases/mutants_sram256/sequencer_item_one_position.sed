# Deliberate test input, a mutant of the derivative's code: a register item addresses only its own position, not both positions of its SRAM
# File: rtl/tf_fit_sequencer.v
s/if (control_request && item_word\[1\] == bank\[1\]) begin/if (control_request \&\& item_word[1:0] == bank[1:0]) begin/
