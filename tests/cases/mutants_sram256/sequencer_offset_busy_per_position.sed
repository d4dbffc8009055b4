# Deliberate test input, a mutant of the derivative's code: the offsets' busy flags per position, as in release 1.1, not merged over SRAM 0
# File: rtl/tf_fit_sequencer.v
s/wire \[1:0\] offset_busy = {2{(present_issue & (|present_candidate_uses\[1:0\]))$/wire [1:0] offset_busy = ({2{present_issue}} \& present_candidate_uses[1:0])/
s/^\( *\)| (missing_issue & (|missing_candidate_uses\[1:0\]))$/\1| ({2{missing_issue}} \& missing_candidate_uses[1:0])/
s/^\( *\)| estimate_issue}};$/\1| {2{estimate_issue}};/
