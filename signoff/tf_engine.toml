include = "signoff/tf_engine.limits.toml"
design = "designs/tf_engine.json"

# Power activity from the steady part of the top's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
