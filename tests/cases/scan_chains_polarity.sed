# Flip the polarity of the flop at position 50 of chain 2 against its scan input
/^2\t50\tflop\t/{s/\tsame\t\([a-z]*\)$/\tinverted\t\1/;t;s/\tinverted\t\([a-z]*\)$/\tsame\t\1/}
