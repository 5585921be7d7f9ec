"""Judges the rows that port_timing.tcl wrote; see run.sh for the rules."""
import os
import sys

build, database = sys.argv[1:3]
sessions = [(mode, corner) for mode in ("func", "capture") for corner in ("slow", "fast")]

# item: (launch edge, largest budget in ns, how the budget is counted)
BUDGETS = {
    "in:spi_mosi": ("fall", 10.0, "input"), "in:spi_cs_n": ("fall", 10.0, "input"),
    "in:jtag_tms": ("fall", 10.0, "input"), "in:jtag_tdi": ("fall", 10.0, "input"),
    "out:spi_miso": ("fall", 10.0, "output"), "out:jtag_tdo": ("fall", 10.0, "output"),
    "half:spi_sclk:rise_fall": ("rise", 40.0, "edges"), "half:spi_sclk:fall_rise": ("fall", 50.0, "edges"),
    "half:jtag_tck:rise_fall": ("rise", 40.0, "edges"), "half:jtag_tck:fall_rise": ("fall", 50.0, "edges"),
}
ITEMS = {"func": list(BUDGETS), "capture": ["se:sce", "se:gates", "se:stagger"]}
COUNTS = ["count:sce", "count:gates", "count:stagger"]

failures = []
passed = 0
rows = {}
notes = {}
for mode, corner in sessions:
    path = os.path.join(build, f"{mode}_{corner}.tsv")
    if not os.path.exists(path):
        failures.append(f"{mode} {corner}: no timing read")
        continue
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("parasitics", "sdc"):
            notes[(mode, corner, fields[0])] = fields[1]
        elif len(fields) >= 2:
            rows[(mode, corner, fields[0], fields[1])] = fields[2:]
        else:
            failures.append(f"{mode} {corner}: unparsed line {line.strip()!r}")

table = []
for mode, corner in sessions:
    if not any(key[:2] == (mode, corner) for key in rows):
        continue
    for item in ITEMS[mode]:
        for side in ("max", "min"):
            check = "setup" if side == "max" else "hold"
            row = rows.get((mode, corner, item, side))
            where = f"{mode} {corner} {item} {check}"
            if row is None or row[0] in ("none", "unread") or len(row) < 8:
                failures.append(f"{where}: {'no path' if row and row[0] == 'none' else 'not read'}")
                table.append([mode, corner, item, check, "-", "-", "-", "-"])
                continue
            launch, launch_time, capture, capture_time, delay, slack, start, end = row[:8]
            try:
                slack_value = float(slack)
                launch_value, capture_value = float(launch_time), float(capture_time)
            except ValueError:
                failures.append(f"{where}: figures not read")
                continue
            budget = "-"
            if item in BUDGETS and side == "max":
                edge, largest, kind = BUDGETS[item]
                gap = capture_value - launch_value
                try:
                    external = abs(float(delay))
                except ValueError:
                    external = None
                if kind in ("input", "output"):
                    if external is None:
                        failures.append(f"{where}: no external delay read")
                        continue
                    value = gap - external
                else:
                    value = gap
                budget = f"{value:.3f}"
                if not launch.endswith(":" + edge):
                    failures.append(f"{where}: launched at {launch}, not the {edge} edge")
                elif value > largest + 1e-6:
                    failures.append(f"{where}: budget {value:.3f} ns, more than {largest:.1f} ns")
                else:
                    passed += 1
            if slack_value < 0:
                failures.append(f"{where}: slack {slack_value:.3f} ns")
            else:
                passed += 1
            table.append([mode, corner, item, check, launch, f"{launch_value:.3f}", budget, f"{slack_value:.3f}"])
    if mode == "capture":
        for item in COUNTS:
            for side in ("max", "min"):
                row = rows.get((mode, corner, item, side))
                where = f"{mode} {corner} {item} {'setup' if side == 'max' else 'hold'}"
                try:
                    reached, total = int(row[0]), int(row[1])
                except (TypeError, ValueError, IndexError):
                    failures.append(f"{where}: not read")
                    continue
                if total == 0 or reached < total:
                    failures.append(f"{where}: strm_valid reaches {reached} of {total} pins")
                else:
                    passed += 1
                table.append([mode, corner, item, "setup" if side == "max" else "hold",
                              "-", "-", f"{reached} of {total}", "-"])

header = ["mode", "corner", "path", "check", "launch", "launch (ns)", "budget (ns)", "slack (ns)"]
widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)] if table else [len(h) for h in header]
rule = " ".join("=" * width for width in widths)
lines = ["SPI, TAP and scan-enable timing", "===============================", "",
         f"Database {database}."]
for (mode, corner, key), value in sorted(notes.items()):
    lines.append(f"{mode} {corner}: {key} {value}.")
lines += ["", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
lines += [rule, ""]
with open(os.path.join(build, "port_timing.rst"), "w") as handle:
    handle.write("\n".join(lines))
print("\n".join(lines))
for failure in failures:
    print(f"FAIL {failure}")
print(f"{passed} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
