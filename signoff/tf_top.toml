include = "signoff/tf_top.limits.toml"
design = "designs/tf_top.json"

# Power activity from the steady part of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
