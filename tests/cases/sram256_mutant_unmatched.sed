# Deliberate test input for make sram256-mutants-fault: a mutant whose pattern matches no line (sector bit 5, which the sector does not have)
# File: rtl/tf_fit_sequencer.v
s/fit_sector\[5\]/fit_sector[4]/
