# Deliberate test input: the merge's round-robin pointer moves only when nothing is granted, so the lowest full engine always wins
s/^\( *\)if (|candidate)$/\1if (!(|candidate))/
