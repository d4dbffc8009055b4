# Shift constraints with scan_en held high again

source [file join [file dirname [info script]] ../../constraints/tf_top.shift.sdc]

# Hold scan_en at 1, as the shift constraints once did
set_case_analysis 1 [get_ports scan_en]
