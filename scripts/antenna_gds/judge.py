"""Judge the report of the antenna deck: every marker is a miss.

Prints one line per rule with its count of markers, then each marker with
its rule, the gate's box in um, and for the cumulative metal rules (Ant.b
and Ant.e) the ratio summed up to the rule's layer from the per-layer ratios
that the deck attaches. Exits 1 on any marker, and on a report without its
rules, which means that the deck did not run through.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_gds: cannot read {path}: {error}")
        return 1
    categories = [c.findtext("name") for c in root.findall("./categories/category")]
    if not categories or "Ant.b_Metal2" not in categories:
        print(f"antenna_gds: {path} lacks the deck's rules")
        return 1
    counts = {name: 0 for name in categories}
    lines = []
    for item in root.findall("./items/item"):
        rule = item.findtext("category", "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
        box = ""
        ratios = {}
        for value in item.findall("./values/value"):
            text = (value.text or "").strip()
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", text)]
                xs, ys = points[0::2], points[1::2]
                box = f"gate ({min(xs):.2f},{min(ys):.2f};{max(xs):.2f},{max(ys):.2f})"
        figure = ""
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        if layer in METALS and ratios:
            top = METALS.index(layer) + 1
            if any(name not in ratios for name in RATIOS[:top]):
                print(f"antenna_gds: marker of {rule} without its per-layer ratios")
                return 1
            total = sum(ratios[name] for name in RATIOS[:top])
            parts = " ".join(f"{name.split('_')[0]}={ratios[name]:.1f}" for name in RATIOS[:top])
            figure = f"ratio {total:.1f} ({parts})"
        lines.append(f"marker {rule} {box} {figure}".rstrip())
    for rule in categories:
        print(f"rule {rule:<16} {counts[rule]}")
    for line in lines:
        print(line)
    total = sum(counts.values())
    print(f"antenna_markers {total} {'PASS' if total == 0 else 'FAIL'}")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
