[power]
corner = "$power_corner"
workload = "test=workload"
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
