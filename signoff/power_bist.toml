[power]
corner = "$power_corner"
workload = "+test=bist_peak"
mode = "bist"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
