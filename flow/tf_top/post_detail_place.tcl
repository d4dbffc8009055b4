# After detailed placement

# Report the spine's timing on placement estimates
estimate_parasitics -placement
set ::spine_stage place
source [file join [file dirname [info script]] spine_report.tcl]
