# Offsets never read ahead of a fit
s/wire prefetch_allowed = head_fit & ~start_fit/wire prefetch_allowed = head_fit \& 1'b0/
