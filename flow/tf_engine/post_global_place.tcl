# After global placement

source $::env(ENGINE_FLOW_DIR)/scan_stitch.tcl
source $::env(ENGINE_FLOW_DIR)/spares.tcl

# Connect the new cells' supplies
global_connect
