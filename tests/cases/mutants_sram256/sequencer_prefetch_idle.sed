# Deliberate test input, a mutant of the derivative's code: the offsets of the next fit are read late, only once no fit is in flight
# File: rtl/tf_fit_sequencer.v
s/wire prefetch_allowed = head_fit & ~start_fit & ~control_busy & (~fit_active | (relative_cycle >= 5'd3));/wire prefetch_allowed = head_fit \& ~start_fit \& ~control_busy \& ~fit_active;/
