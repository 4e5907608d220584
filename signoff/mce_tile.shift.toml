# Power of the tile in scan shift: 0101 into every chain with all four phases running
[power]
mode = "shift"
workload = "test=shift +shift_only"
from_ns = "shift_window_from_ns"
to_ns = "shift_window_to_ns"
