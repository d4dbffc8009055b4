# After detailed placement

# Repair setup with ideal clocks
# The placed design then meets its clock before the tree is built, and the tree's repair starts
# from a legal, timed placement.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
