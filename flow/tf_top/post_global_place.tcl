# After global placement

# Bring stray logic back into the south band, then stitch the scan chains by location
source [file join [file dirname [info script]] band_fence.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
