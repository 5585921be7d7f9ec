import os
import re
import subprocess
import sys

folder = sys.argv[1]
here = os.path.dirname(os.path.abspath(__file__))
logs = os.path.join(folder, "logs")
os.makedirs(logs, exist_ok=True)
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
modes = ["func", "shift", "capture", "bist"]

views = ["barberry_exc.gds", "barberry_exc.lef", "barberry_exc.v", "barberry_exc_pg.v", "barberry_exc_pinout.rst"]
views += [f"barberry_exc_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
views += [f"barberry_exc_{mode}.sdc" for mode in modes]

failures = []
for view in views:
    path = os.path.join(folder, view)
    if not os.path.exists(path):
        failures.append(f"{view}: missing")
    elif os.path.getsize(path) == 0:
        failures.append(f"{view}: empty")
    else:
        print(f"{view:34} {os.path.getsize(path):>12,} bytes")
written = len(views) - len(failures)

# Liberty models read back in OpenSTA on a board that holds the chip alone
board = os.path.join(logs, "board.v")
netlist = os.path.join(folder, "barberry_exc.v")
if os.path.exists(netlist):
    subprocess.run([sys.executable, os.path.join(here, "wrapper.py"), netlist, board], check=False)
arcs = {}
for corner in corners:
    model = os.path.join(folder, f"barberry_exc_{corner}.lib")
    table = os.path.join(logs, f"model_{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    if os.path.exists(model) and os.path.exists(board):
        environment = dict(os.environ, HANDOFF_MODEL=model, HANDOFF_BOARD=board, HANDOFF_CHECK=table)
        with open(os.path.join(logs, f"check_{corner}.log"), "w") as log:
            subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(here, "check_model.tcl")],
                           env=environment, stdout=log, stderr=subprocess.STDOUT, check=False)
    rows = [line.rstrip("\n").split("\t") for line in open(table)] if os.path.exists(table) else []
    arcs[corner] = {(row[0], row[1]): row[2:] for row in rows}

# the netlist, SPEF and SDC together, where every net of the SPEF must be found
netlist_log = os.path.join(logs, "check_netlist.log")
with open(netlist_log, "w") as log:
    subprocess.run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(here, "check_netlist.tcl")],
                   env=dict(os.environ, HANDOFF_FOLDER=folder), stdout=log, stderr=subprocess.STDOUT, check=False)
text = open(netlist_log).read()
slacks = dict(re.findall(r"^worst slack (max|min) (-?[0-9.]+)", text, re.MULTILINE))
unmatched = len(re.findall(r"^Warning.* not found", text, re.MULTILINE))
errors = len(re.findall(r"^Error", text, re.MULTILINE))
if len(slacks) != 2 or unmatched or errors:
    failures.append(f"netlist, slow SPEF and func SDC: {unmatched} objects not found, {errors} errors, "
                    f"slack {'read' if len(slacks) == 2 else 'not read'}")
else:
    print(f"netlist with slow SPEF and func SDC: worst setup slack {slacks['max']} ns, hold {slacks['min']} ns")

rows = [("clock_to_output", f"dac_data[{bit}]") for bit in range(16)] + [("clock_to_output", "dac_clk")]
rows += [("setup_hold", f"strm_data[{bit}]") for bit in range(8)]


def figure(corner, row, index):
    try:
        return float(arcs[corner][row][index])
    except (KeyError, IndexError, ValueError):
        return None


print()
print(f"{'model arc (ns)':32} " + " ".join(f"{corner:>16}" for corner in corners))
for row in rows:
    kind, port = row
    label = f"{port} {'core_clk to pin' if kind == 'clock_to_output' else 'setup, hold'}"
    cells = []
    for corner in corners:
        low, high = figure(corner, row, 0), figure(corner, row, 1)
        if low is None or high is None:
            failures.append(f"{corner}: no {'clock-to-output' if kind == 'clock_to_output' else 'setup or hold'} arc at {port}")
            cells.append("-")
        else:
            cells.append(f"{low:.3f} {high:.3f}")
    print(f"{label:32} " + " ".join(f"{cell:>16}" for cell in cells))

# the fast model launches every output earlier than the slow one
for row in rows:
    if row[0] != "clock_to_output":
        continue
    slow, fast = figure(corners[0], row, 1), figure(corners[-1], row, 1)
    if slow is not None and fast is not None and fast >= slow:
        failures.append(f"{row[1]}: clock to output {fast:.3f} ns in the fast model, not below {slow:.3f} ns in the slow one")

print()
for failure in failures:
    print(f"FAIL {failure}")
print(f"handoff: {written} of {len(views)} views written, {len(failures)} failures")
sys.exit(1 if failures else 0)
