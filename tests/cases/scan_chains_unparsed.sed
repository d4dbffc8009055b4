# Put a line that is no row after the column header
/^chain\tposition\t/a chain 1 is reversed
