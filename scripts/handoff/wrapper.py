import re
import sys

netlist, output = sys.argv[1:3]

# the chip's port declarations, read from the head of its netlist
declarations = []
names = []
with open(netlist) as source:
    inside = False
    for line in source:
        if line.startswith("module barberry_exc"):
            inside = True
            continue
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if match:
            declarations.append(line.strip())
            names.append(match.group(3))
        elif declarations and not line.strip().startswith(("input", "output", "inout")) and line.strip():
            break

if not names:
    sys.exit(f"no ports of barberry_exc in {netlist}")

with open(output, "w") as wrapper:
    wrapper.write(f"module board ({', '.join(names)});\n")
    for line in declarations:
        wrapper.write(f"  {line}\n")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    wrapper.write(f"  barberry_exc u_chip (\n    {connections});\nendmodule\n")
