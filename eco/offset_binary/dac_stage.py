#!/usr/bin/env python3
"""Compares the DAC stage of the ECO's database with release 1.0's.

usage: dac_stage.py RELEASE.def ECO.def FOLDER [RELEASE_DAC_TIMING ECO_DAC_TIMING]

FOLDER holds release_{slow,fast}.tsv and eco_{slow,fast}.tsv from
dac_stage.tcl. Every net of the stage must keep its wires exactly, and each
DAC register's clock arrival, and each pin's figure of make dac-timing where
given, must lie within 10 ps of release 1.0's. Writes FOLDER/report.txt.
"""
import os
import re
import sys

LIMIT_NS = 0.010


def routes(path, names):
    found = {}
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for entry in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and match.group(1) in names:
            route = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
            found[match.group(1)] = " ".join(route.split())
    return found


def read_tsv(path):
    nets, arrivals = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            nets[fields[1]] = fields[2]
        elif fields[0] == "arrival":
            arrivals[fields[2]] = float(fields[3])
    return nets, arrivals


def main():
    release_def, eco_def, folder = sys.argv[1:4]
    timing = sys.argv[4:6]
    lines = []
    failures = 0
    passed = 0

    nets = {}
    arrivals = {}
    for corner in ("slow", "fast"):
        for side in ("release", "eco"):
            path = os.path.join(folder, f"{side}_{corner}.tsv")
            if not os.path.exists(path):
                lines.append(f"FAIL {path} missing")
                failures += 1
                continue
            side_nets, side_arrivals = read_tsv(path)
            nets.setdefault(side, {}).update(side_nets)
            arrivals[(side, corner)] = side_arrivals

    names = set(nets.get("release", {}))
    if nets.get("release") != nets.get("eco"):
        lines.append("FAIL the DAC stage has other nets in the ECO's database")
        failures += 1
    old = routes(release_def, names)
    new = routes(eco_def, names)
    for name in sorted(names):
        kind = nets["release"][name]
        if name not in old or not old[name]:
            lines.append(f"FAIL {name} ({kind}) has no wires in release 1.0")
            failures += 1
        elif old.get(name) != new.get(name):
            lines.append(f"FAIL {name} ({kind}) was rerouted")
            failures += 1
        else:
            passed += 1
    lines.append(f"wires: {len(names)} nets of the DAC stage compared")

    for corner in ("slow", "fast"):
        before = arrivals.get(("release", corner), {})
        after = arrivals.get(("eco", corner), {})
        if len(before) != 16 or set(before) != set(after):
            lines.append(f"FAIL {corner}: {len(before)} and {len(after)} DAC register clock arrivals read")
            failures += 1
            continue
        worst = max(abs(after[name] - before[name]) for name in before)
        for name in sorted(before):
            delta = after[name] - before[name]
            lines.append(f"arrival {corner} {name} {before[name]:.4f} {after[name]:.4f} {delta:+.4f}")
        verdict = "PASS" if worst <= LIMIT_NS else "FAIL"
        failures += verdict == "FAIL"
        passed += verdict == "PASS"
        lines.append(f"{verdict} {corner}: DAC register clock arrivals within {worst * 1000:.1f} ps of release 1.0")

    if timing:
        for corner in ("slow", "fast"):
            tables = []
            for base in timing:
                path = os.path.join(base, f"{corner}.tsv")
                rows = {}
                if os.path.exists(path):
                    for line in open(path):
                        fields = line.rstrip("\n").split("\t")
                        if fields[0].startswith("dac_data"):
                            rows[fields[0]] = [float(value) for value in fields[1:]]
                tables.append(rows)
            before, after = tables
            if len(before) != 16 or set(before) != set(after):
                lines.append(f"FAIL {corner}: dac-timing tables of {len(before)} and {len(after)} pins")
                failures += 1
                continue
            worst = max(abs(a - b) for pin in before for a, b in zip(after[pin], before[pin]))
            verdict = "PASS" if worst <= LIMIT_NS else "FAIL"
            failures += verdict == "FAIL"
            passed += verdict == "PASS"
            lines.append(f"{verdict} {corner}: dac-timing figures within {worst * 1000:.1f} ps of release 1.0")

    lines.append(f"{passed} passed, {failures} failed")
    report = "\n".join(lines) + "\n"
    open(os.path.join(folder, "report.txt"), "w").write(report)
    print("\n".join(line for line in lines if not line.startswith("arrival")))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
