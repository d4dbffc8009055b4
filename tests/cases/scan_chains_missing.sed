# Leave out the flop at position 7 of chain 3
/^3\t7\tflop\t/d
