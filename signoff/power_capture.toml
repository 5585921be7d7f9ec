[power]
corner = "$power_corner"
workload = "+test=capture"
mode = "capture"
from_ns = "capture_from_ns"
to_ns = "capture_to_ns"
