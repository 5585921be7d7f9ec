#!/usr/bin/env bash
# usage: scripts/dac_timing/run.sh [DATABASE] [SLOW.spef FAST.spef]   (default build/flow/final.odb)
# Times each dac_data pin against dac_clk at its pin in mode func, at the slow
# and the fast corner, and writes build/dac_timing/dac_timing.rst for the
# board. Without SPEF files the wires are estimated from placement. Fails on a
# negative setup or hold margin or a figure that could not be measured.
# DAC_SDC replaces flow/sdc/func.sdc, MEASURE_TOP names the top of a netlist,
# DAC_BUILD the output folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

export MEASURE_DB=${1:-build/flow/final.odb}
spef_slow=${2:-}
spef_fast=${3:-}
build=${DAC_BUILD:-build/dac_timing}
mkdir -p "$build"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if [[ ! -f $MEASURE_DB ]]; then
  echo "dac-timing: no database $MEASURE_DB"
  echo "0 passed, 1 failed"
  exit 1
fi

# both corners at once, one session each
declare -A spef=([slow]=$spef_slow [fast]=$spef_fast) job
for corner in slow fast; do
  rm -f "$build/$corner.tsv"
  DAC_CORNER=$corner DAC_SPEF=${spef[$corner]} DAC_OUT="$build/$corner.tsv" \
    openroad -no_init -no_splash -exit scripts/dac_timing/dac_timing.tcl > "$build/$corner.log" 2>&1 &
  job[$corner]=$!
done
for corner in slow fast; do
  if ! wait "${job[$corner]}"; then
    echo "dac-timing: the $corner session failed"
    grep -e '^Error' -e 'ERROR' "$build/$corner.log" | head -5
    rm -f "$build/$corner.tsv"
  fi
done

python3 - "$build" "$MEASURE_DB" <<'PY'
import os
import sys

build, database = sys.argv[1:3]
corners = {"slow": "slow (1.08 V, 125 C, maximum RC)", "fast": "fast (1.32 V, -40 C, minimum RC)"}

tables = {}
notes = {}
failures = []
passed = 0
for corner in corners:
    path = os.path.join(build, f"{corner}.tsv")
    rows = []
    if os.path.exists(path):
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("parasitics", "period"):
                notes[(corner, fields[0])] = fields[1]
            else:
                rows.append(fields)
    if len(rows) != 16:
        failures.append(f"{corner}: no timing read")
    tables[corner] = rows

period = float(notes.get(("slow", "period"), notes.get(("fast", "period"), "11.574")))
window = period - 7.52
middle = window / 2

def worst_pin(corner, column):
    best = None
    for row in tables[corner]:
        try:
            value = float(row[column])
        except (IndexError, ValueError):
            continue
        if best is None or value < best[0]:
            best = (value, row[0])
    return best[1] if best else "-"

def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    rows = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule] + rows + [rule, ""]

lines = []
summary = []
worst = {}
for corner, title in corners.items():
    lines += [title.split(" ")[0].capitalize() + " corner", "-" * (len(title.split(" ")[0]) + 7), ""]
    lines.append(f"Corner {title}, parasitics {notes.get((corner, 'parasitics'), 'not read')}.")
    lines.append("")
    header = ["pin", "data at pin (ns)", "dac_clk at pin (ns)", "change after dac_clk (ns)", "setup margin (ns)", "hold margin (ns)"]
    body = []
    earliest = None
    latest = None
    for row in tables[corner]:
        pin = row[0]
        try:
            late_data, early_clock, setup, early_data, late_clock, hold = map(float, row[1:7])
        except ValueError:
            failures.append(f"{corner}: {pin} could not be timed against dac_clk")
            body.append([pin, "-", "-", "-", "-", "-"])
            continue
        first = early_data - late_clock
        last = late_data - early_clock
        earliest = first if earliest is None else min(earliest, first)
        latest = last if latest is None else max(latest, last)
        body.append([pin, f"{early_data:.3f} to {late_data:.3f}", f"{early_clock:.3f} to {late_clock:.3f}",
                     f"{first:.3f} to {last:.3f}", f"{setup:.3f}", f"{hold:.3f}"])
        for name, margin in (("setup", setup), ("hold", hold)):
            if margin < 0:
                failures.append(f"{corner}: {pin} {name} margin {margin:.3f} ns")
            else:
                passed += 1
    lines += table(header, body)
    margins = []
    for row in tables[corner]:
        try:
            margins.append((float(row[3]), float(row[6])))
        except (IndexError, ValueError):
            pass
    if margins:
        worst[corner] = (min(setup for setup, hold in margins), min(hold for setup, hold in margins))
    if earliest is not None:
        centre = (earliest + latest) / 2
        inside = earliest >= 0 and latest <= window
        summary.append((corner, earliest, latest, centre, inside))

# The change moves by about 1.2 ns between the corners, so the aim is equal
# margins: the slow corner's setup and the fast corner's hold, the two that
# bind, must each be at least half of the other.
balance = None
if "slow" in worst and "fast" in worst:
    setup_slow, hold_fast = worst["slow"][0], worst["fast"][1]
    balance = min(setup_slow, hold_fast) / max(setup_slow, hold_fast) if max(setup_slow, hold_fast) > 0 else 0.0
    if balance < 0.5:
        failures.append(f"margins unequal: setup {setup_slow:.3f} ns at the slow corner, hold {hold_fast:.3f} ns at the fast corner")
    else:
        passed += 1
else:
    failures.append("margins: a corner was not timed")

text = [
    f".. generated by scripts/dac_timing/run.sh from {database}",
    "",
    "DAC bus timing",
    "==============",
    "",
    "The DAC samples ``dac_data[15:0]`` on the rising edge of ``dac_clk``. Both",
    "leave through ``sg13g2_IOPadOut16mA`` pads into 8 pF, and every time below is",
    "at the pins, counted from a rising edge of ``core_clk`` at its pad. The",
    f"specification holds the data stable from {7.52:.2f} ns before each rising edge of",
    f"``dac_clk`` to the edge, so that the data may change only in the window from 0 to",
    f"{window:.2f} ns after it, whose middle is {middle:.2f} ns.",
    "",
    "The margins are the timer's slack in mode func, with the derates and clock",
    "uncertainty of its SDC. Setup takes the latest data against the earliest",
    "``dac_clk``, and hold the earliest data against the latest ``dac_clk``.",
    "The change after ``dac_clk`` runs from the",
    "earliest data less the latest clock to the latest data less the earliest",
    "clock. The change moves by about 1.2 ns between the corners, so no single",
    "delay centres it at both. The binding margins are the setup margin at the",
    "slow corner and the hold margin at the fast one, and each must be at least",
    "half of the other.",
    "",
    "Summary",
    "-------",
    "",
]
if summary:
    text += table(["corner", "data changes after dac_clk (ns)", "centre (ns)", "inside window"],
                  [[corner, f"{earliest:.3f} to {latest:.3f}", f"{centre:.3f}", "yes" if inside else "no"]
                   for corner, earliest, latest, centre, inside in summary])
    for corner, earliest, latest, centre, inside in summary:
        offset = centre - middle
        place = "inside the window" if inside else "outside the window"
        text.append(f"At the {corner} corner the bus changes {place}, centred {abs(offset):.2f} ns "
                    f"{'before' if offset < 0 else 'after'} its middle.")
    text.append("")
if balance is not None:
    text += table(["margin", "worst (ns)", "pin"],
                  [["setup, slow corner", f"{worst['slow'][0]:.3f}", worst_pin("slow", 3)],
                   ["hold, fast corner", f"{worst['fast'][1]:.3f}", worst_pin("fast", 6)]])
    text.append(f"The smaller of the two is {balance:.2f} of the larger.")
    text.append("")
if failures:
    text += ["Failures", "--------", ""] + [f"- {failure}" for failure in failures] + [""]
text += lines

with open(os.path.join(build, "dac_timing.rst"), "w") as report:
    report.write("\n".join(text))

for corner, earliest, latest, centre, inside in summary:
    print(f"{corner}: dac_data changes {earliest:.3f} to {latest:.3f} ns after dac_clk, window 0 to {window:.3f} ns")
if balance is not None:
    print(f"margins: setup {worst['slow'][0]:.3f} ns slow, hold {worst['fast'][1]:.3f} ns fast, ratio {balance:.2f}")
for failure in failures:
    print(f"FAIL {failure}")
print(f"wrote {build}/dac_timing.rst")
print(f"{passed} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
PY
