# Deliberate test input, a mutant of the derivative's code: an estimate window no longer keeps the offsets from SRAM 0
# File: rtl/tf_fit_sequencer.v
s/^\( *\)| (missing_issue & (|missing_candidate_uses\[1:0\]))$/\1| (missing_issue \& (|missing_candidate_uses[1:0]))}};/
/^ *| estimate_issue}};$/d
