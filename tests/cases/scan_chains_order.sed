# Swap the flops at positions 100 and 101 of chain 1, keeping positions and polarities
/^1\t100\tflop\t/{N;s/^\(1\t100\tflop\t\)\([^\t]*\)\(\t[^\n]*\n1\t101\tflop\t\)\([^\t]*\)/\1\4\3\2/}
