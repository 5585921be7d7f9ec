[power]
corner = "$power_corner"
workload = "test=shift"
mode = "shift"
from_ns = "shift_from_ns"
to_ns = "shift_to_ns"
