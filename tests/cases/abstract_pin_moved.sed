# deliberate test input: moves the engine's cmb_valid pin one M4 track (0.048 um) north in its LEF
/^  PIN cmb_valid$/,/^  END cmb_valid$/s/RECT  137.346 1.152 137.43 1.176 ;/RECT  137.346 1.2 137.43 1.224 ;/
