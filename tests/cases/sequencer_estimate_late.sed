# Estimate window a cycle late
s/estimate_due_cycle <= relative_cycle + 5'd4;/estimate_due_cycle <= relative_cycle + 5'd5;/
