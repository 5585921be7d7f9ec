"""Writes an RST table of each path that scripts/port_timing/run.sh times,
under two sets of constraints: the worst setup and hold slack and the setup
budget at the slow and the fast corner, from the rows that each run left.

usage: python3 scripts/port_timing/compare.py BEFORE_DIR AFTER_DIR > table.rst
"""
import os
import sys

before_dir, after_dir = sys.argv[1:3]


def read(folder):
    rows = {}
    for mode in ("func", "capture"):
        for corner in ("slow", "fast"):
            path = os.path.join(folder, f"{mode}_{corner}.tsv")
            if not os.path.exists(path):
                raise SystemExit(f"compare: no {path}")
            for line in open(path):
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 4 and ":" in fields[0]:
                    rows[(mode, fields[0], fields[1], corner)] = fields[2:]
    return rows


def cell(row, kind):
    if row is None:
        return "not read"
    if row[0] == "none":
        return "no path"
    if kind == "count":
        return f"{row[0]} of {row[1]}"
    launch, launch_time, capture, capture_time, delay, slack = row[:6]
    return f"{float(slack):+.3f}"


def budget(row, item):
    if row is None or row[0] in ("none", "unread"):
        return "-"
    launch, launch_time, capture, capture_time, delay = row[:5]
    gap = float(capture_time) - float(launch_time)
    if item.startswith(("in:", "out:")):
        gap -= abs(float(delay))
    return f"{launch.split(':')[-1]}, {gap:.1f}"


before, after = read(before_dir), read(after_dir)
items = []
for key in list(before) + list(after):
    if key[:3] not in items:
        items.append(key[:3])

header = ["mode", "path", "check", "before, slow", "before, fast", "after, slow", "after, fast",
          "setup launch and budget (ns), before / after"]
body = []
for mode, item, side in items:
    count = item.startswith("count:")
    row = [mode, item, ("setup" if side == "max" else "hold")]
    for rows in (before, after):
        for corner in ("slow", "fast"):
            row.append(cell(rows.get((mode, item, side, corner)), "count" if count else "slack"))
    if side == "max" and not count and not item.startswith("se:"):
        row.append(budget(before.get((mode, item, side, "slow")), item) + " / "
                   + budget(after.get((mode, item, side, "slow")), item))
    else:
        row.append("-")
    body.append(row)

widths = [max(len(str(c)) for c in column) for column in zip(header, *body)]
rule = " ".join("=" * w for w in widths)
print(rule)
print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
print(rule)
for row in body:
    print(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
print(rule)
