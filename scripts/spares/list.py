"""Lists the spare cells of a database and checks how they are connected.

Run by `make spares` through `openroad -python`:
    list.py FINAL.odb PLACE.odb OUT_DIR

For every spare_* cell it writes its type, place, tie cell, clock leaf (the
net at its clock pin, that net's driver and sink count) and reset net to
OUT_DIR/spares.tsv, and one row per cluster to OUT_DIR/clusters.tsv. It
fails (exit 1) when a spare is not LOCKED, has a supply pin on no supply net, moved or changed its cell since
PLACE.odb, lacks a cell of the cluster's mix, has an input that no tie cell
drives, a tie cell with more than eight inputs, a gate output that drives
anything, a flop whose clock does not come from a group clock gate through
the tree or whose reset is undriven, or lies inside a macro's halo or the
DAC stage's keep-out. A database that cannot be read fails too.
"""
import collections
import os
import re
import sys

import odb

MIX = collections.Counter({"nand2": 2, "nor2": 2, "inv": 2, "xor2": 1, "mux2": 1,
                           "a21oi": 1, "o21ai": 1, "buf": 2, "dff": 2})
TIE_LIMIT = 8
MACRO_HALO_UM = 20.0
DAC_KEEPOUT_UM = 10.0
NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def read_block(path):
    if not os.path.exists(path):
        sys.exit(f"spares: FAIL cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        sys.exit(f"spares: FAIL no chip in {path}")
    return chip.getBlock()


def driver(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def sinks(net):
    return [i for i in net.getITerms() if i.isInputSignal()]


def group_gate(net):
    """Walks a clock net back through buffers and inverters to its gate."""
    for _ in range(16):
        source = driver(net)
        if source is None:
            return None, "undriven"
        master = source.getMaster().getName()
        if re.match(r"sg13g2_s?lgcp_", master):
            return source, None
        if not re.match(r"sg13g2_(buf|clkbuf|inv|clkinv)_", master):
            return None, f"{source.getName()} ({master})"
        net = source.findITerm("A").getNet()
    return None, "too deep"


def main():
    final_path, place_path, out_dir = sys.argv[1:4]
    block = read_block(final_path)
    placed = read_block(place_path)
    dbu = block.getDbUnitsPerMicron()
    os.makedirs(out_dir, exist_ok=True)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # keep-outs: each macro with its halo, each DAC stage cell with 10 um
    keepouts = []
    for inst in block.getInsts():
        box = inst.getBBox()
        name = inst.getName()
        if inst.getMaster().isBlock():
            halo = int(MACRO_HALO_UM * dbu)
            keepouts.append((name, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
        elif re.match(r"^dac_(pad_driver|data_delay|clk_buf)", name):
            margin = int(DAC_KEEPOUT_UM * dbu)
            keepouts.append((name, box.xMin() - margin, box.yMin() - margin,
                             box.xMax() + margin, box.yMax() + margin))
    # the DAC registers: the flops that feed the pad drivers' delay cells
    for inst in block.getInsts():
        if not inst.getName().startswith("dac_data_delay_"):
            continue
        register = driver(inst.findITerm("A").getNet())
        if register is not None:
            box = register.getBBox()
            margin = int(DAC_KEEPOUT_UM * dbu)
            keepouts.append((register.getName(), box.xMin() - margin, box.yMin() - margin,
                             box.xMax() + margin, box.yMax() + margin))

    spares = [i for i in block.getInsts() if i.getName().startswith("spare_")]
    if not spares:
        fail(f"no spare_* cell in {final_path}")
    clusters = collections.defaultdict(list)
    rows = []
    tie_loads = collections.Counter()
    leaf_rows = []
    for inst in sorted(spares, key=lambda i: i.getName()):
        name = inst.getName()
        master = inst.getMaster().getName()
        match = NAME.match(name)
        if not match:
            fail(f"{name}: name not spare_<cluster>_<type>_<n>")
            continue
        cluster, kind = match.group(1), match.group(2)
        clusters[cluster].append((kind, inst))
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        if status != "LOCKED":
            fail(f"{name}: placement {status}, not LOCKED")
        before = placed.findInst(name)
        if before is None:
            fail(f"{name}: not in {place_path}")
        else:
            if before.getMaster().getName() != master:
                fail(f"{name}: {before.getMaster().getName()} at placement, {master} now")
            if tuple(before.getLocation()) != (x, y) or before.getOrient() != inst.getOrient():
                fail(f"{name}: moved since placement")
        box = inst.getBBox()
        for keepout in keepouts:
            other, x0, y0, x1, y1 = keepout
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                fail(f"{name}: inside the keep-out of {other}")
        for iterm in inst.getITerms():
            sig = iterm.getMTerm().getSigType()
            if sig in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != sig:
                    fail(f"{name}/{iterm.getMTerm().getName()}: on no {sig.lower()} net")
        tie = ""
        clock = ""
        reset = ""
        if kind == "tielo":
            net = inst.findITerm("L_LO").getNet()
            tie_loads[name] = len(sinks(net)) if net is not None else 0
            if tie_loads[name] > TIE_LIMIT:
                fail(f"{name}: {tie_loads[name]} inputs, over {TIE_LIMIT}")
            for load in (sinks(net) if net is not None else []):
                if not load.getInst().getName().startswith("spare_"):
                    fail(f"{name}: drives {load.getInst().getName()}")
        else:
            ties = set()
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                sig = iterm.getMTerm().getSigType()
                if sig in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if net is not None and sinks(net):
                        fail(f"{name}/{pin}: output drives {len(sinks(net))} pins")
                    continue
                if kind == "dff" and pin == "CLK":
                    gate, why = group_gate(net) if net is not None else (None, "open")
                    leaf = driver(net)
                    count = len(sinks(net)) if net is not None else 0
                    real = sum(1 for s in sinks(net) if not s.getInst().getName().startswith("spare_")) if net else 0
                    if gate is None:
                        fail(f"{name}/CLK: no group clock gate behind it ({why})")
                        clock = f"{net.getName() if net else '-'}"
                    else:
                        clock = (f"{net.getName()} from {leaf.getName()} ({leaf.getMaster().getName()}), "
                                 f"{count} sinks, gate {gate.getName()}")
                        leaf_rows.append((name, net.getName(), leaf.getName(), count, real, gate.getName()))
                    continue
                if kind == "dff" and pin == "RESET_B":
                    source = driver(net) if net is not None else None
                    if source is None or source.getMaster().getName().startswith("sg13g2_tie"):
                        fail(f"{name}/RESET_B: no reset drives it")
                    reset = f"{net.getName() if net else '-'} ({len(sinks(net)) if net else 0} loads)"
                    continue
                source = driver(net) if net is not None else None
                if source is None or not source.getMaster().getName().startswith("sg13g2_tielo"):
                    fail(f"{name}/{pin}: not tied low by a tie cell")
                else:
                    ties.add(source.getName())
            tie = ",".join(sorted(ties))
        rows.append((name, kind, master, f"{x / dbu:.2f}", f"{y / dbu:.2f}", status, tie, clock, reset))

    for cluster, members in sorted(clusters.items()):
        mix = collections.Counter(kind for kind, _ in members if kind != "tielo")
        if mix != MIX:
            fail(f"spare_{cluster}: mix {dict(mix)}, not {dict(MIX)}")

    with open(os.path.join(out_dir, "spares.tsv"), "w") as handle:
        handle.write(f"# generated by scripts/spares/list.py from {final_path}\n")
        handle.write("name\ttype\tcell\tx_um\ty_um\tplacement\ttie\tclock_leaf\treset\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    with open(os.path.join(out_dir, "clusters.tsv"), "w") as handle:
        handle.write(f"# generated by scripts/spares/list.py from {final_path}\n")
        handle.write("cluster\tx_um\ty_um\tcells\tties\n")
        for cluster, members in sorted(clusters.items()):
            xs = [i.getLocation()[0] / dbu for _, i in members]
            ys = [i.getLocation()[1] / dbu for _, i in members]
            handle.write(f"spare_{cluster}\t{sum(xs) / len(xs):.1f}\t{sum(ys) / len(ys):.1f}\t"
                         f"{sum(1 for k, _ in members if k != 'tielo')}\t{sum(1 for k, _ in members if k == 'tielo')}\n")

    kinds = collections.Counter(row[1] for row in rows)
    area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in spares) / dbu / dbu
    print(f"spare cells {len(spares)} in {len(clusters)} clusters: "
          + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + f"; {area:.0f} um2")
    if leaf_rows:
        counts = [r[3] for r in leaf_rows]
        print(f"spare flops {len(leaf_rows)}: clock leaves with {min(counts)} to {max(counts)} sinks, "
              f"on {len(set(r[5] for r in leaf_rows))} group gates")
    moved = sum(1 for f in failures if "moved" in f or "at placement" in f)
    print(f"spares moved or resized since placement: {moved}")
    print(f"spares: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
