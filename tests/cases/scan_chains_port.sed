# End chain 2 at the scan output of chain 3
s/^\(2\t[0-9]*\tscan_out\t\)scan_out\[2\]\t/\1scan_out[3]\t/
