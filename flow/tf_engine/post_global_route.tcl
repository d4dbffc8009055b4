# After global routing

# Connect the repair buffers' supplies
global_connect
