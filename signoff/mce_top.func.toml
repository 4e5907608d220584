# Power of the top in functional mode: the sustained workload, measured over its steady window
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_window_from_ns"
to_ns = "workload_window_to_ns"
